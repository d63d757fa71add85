# Metal-only change on a routed DEF

import argparse
import re

DBU = 1000
ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]
WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
SPACING = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
PITCH = {"met1": 340, "met2": 460, "met3": 680}
NEW_LAYERS = {"met1", "met2", "met3"}
TAP_HALF = 200
GRID = 10
BUCKET = 20000
PIN_AREA = 1000
TAP_HOLE = 700
VIA_CLEARANCE = 1000
VIA_CLEARANCE_CROWDED = 550
CUT_CLEARANCE = 300
TAP_LAYER_COST = {"met1": 5000, "met2": 0, "met3": 0}
CLOCK_GAP = {"met1": 340, "met2": 460, "met3": 680}


def say(message):
    print(f"metal-only: {message}", flush=True)


# Read the kit's cells and vias
def read_lef(paths):
    macros = {}
    vias = {}
    for path in paths:
        macro = None
        pin = None
        via = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0, 0), "pins": {}}
                macros[words[1]] = macro
            elif words[0] == "VIA" and len(words) >= 2 and macro is None:
                via = []
                vias[words[1]] = via
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
            elif macro is not None and words[0] == "PIN":
                pin = []
                macro["pins"][words[1]] = pin
            elif words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
                if via is not None and layer in ROUTING:
                    via.append(layer)
            elif words[0] == "RECT" and pin is not None and layer in ROUTING:
                numbers = [round(float(word) * DBU) for word in words[1:5]]
                pin.append((layer, numbers))
            elif words[0] == "END":
                if len(words) >= 2 and macro is not None and pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif len(words) >= 2 and via is not None:
                    via = None
                elif len(words) >= 2 and macro is not None and words[1] in macros and macros[words[1]] is macro:
                    macro = None
                    pin = None
    return macros, vias


# Split a DEF into its sections
class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.index = {}
        for number, line in enumerate(self.lines):
            match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line)
            if match:
                self.index[match.group(1)] = number
            match = re.match(r"^END (VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)$", line)
            if match:
                self.index["END " + match.group(1)] = number
        for section in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            if section not in self.index or "END " + section not in self.index:
                raise SystemExit(f"metal-only: {path} has no {section} section")

    def section(self, name):
        return self.lines[self.index[name] + 1:self.index["END " + name]]

    def statements(self, name):
        text = []
        for line in self.section(name):
            text.append(line)
            if line.rstrip().endswith(";"):
                yield "\n".join(text)
                text = []
        if text:
            raise SystemExit(f"metal-only: unterminated statement in {name}")


def read_vias(definition, vias):
    for statement in definition.statements("VIAS") if "VIAS" in definition.index else []:
        match = re.search(r"- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", statement)
        if match:
            vias[match.group(1)] = [match.group(2), match.group(3)]


def read_tracks(definition):
    tracks = {}
    for line in definition.lines[:definition.index["COMPONENTS"]]:
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
        if match:
            axis, start, count, step, layer = match.groups()
            tracks[(layer, axis)] = (int(start), int(step))
    return tracks


def on_track(tracks, layer, axis, value):
    start, step = tracks[(layer, axis)]
    return (value - start) % step == 0


def read_components(definition):
    components = {}
    for statement in definition.statements("COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    return components


# Place a cell's pin shapes
def pin_rects(components, macros, inst, pin):
    master, x, y, orient = components[inst]
    width, height = macros[master]["size"]
    rects = []
    for layer, (x1, y1, x2, y2) in macros[master]["pins"].get(pin, []):
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        else:
            raise SystemExit(f"metal-only: orientation {orient} of {inst} is not handled")
        rects.append((layer, box))
    return rects


# Parse one regular net
class Net:
    def __init__(self, statement):
        self.statement = statement
        head, _, rest = statement.partition("+ ROUTED")
        if not _:
            head = statement.rstrip().rstrip(";")
            rest = ""
        match = re.match(r"\s*- (\S+)", head)
        self.name = match.group(1)
        self.pins = re.findall(r"\( (\S+) (\S+) \)", head)
        self.options = " ".join(re.findall(r"\+ (?:USE \S+|SOURCE \S+|NONDEFAULTRULE \S+)", head))
        self.elements = parse_routing(rest.rstrip().rstrip(";")) if _ else []
        self.clock = "USE CLOCK" in head


VIAS = {}


def parse_routing(text):
    elements = []
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        while position < len(tokens) and tokens[position] in ("TAPER",):
            position += 1
        point = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    values.append(tokens[position])
                    position += 1
                position += 1
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    raise SystemExit(f"metal-only: wire extension in {path.strip()} is not handled")
                if point is not None and point != (x, y):
                    elements.append(("segment", layer, point, (x, y)))
                point = (x, y)
            elif token == "RECT":
                values = [int(tokens[position + 2 + k]) for k in range(4)]
                elements.append(("patch", layer, point, tuple(values)))
                position += 7
            else:
                elements.append(("via", layer, point, token))
                bottom, top = via_layers(VIAS, token)
                layer = top if layer == bottom else bottom
                position += 1
    return elements


def via_layers(vias, name):
    if name not in vias or len(vias[name]) < 2:
        raise SystemExit(f"metal-only: via {name} is not in the kit or the DEF")
    layers = sorted(vias[name], key=ROUTING.index)
    return layers[0], layers[-1]


# Give each element its nodes, splitting wires at the points that lie on them
def graph(elements, vias):
    nodes_of = []
    points = {}
    for element in elements:
        kind, layer, point, value = element
        if kind == "segment":
            nodes_of.append([(layer, point), (layer, value)])
        elif kind == "via":
            bottom, top = via_layers(vias, value)
            nodes_of.append([(bottom, point), (top, point)])
        else:
            nodes_of.append([(layer, point)])
        for node in nodes_of[-1]:
            points.setdefault(node[0], set()).add(node[1])
    for index, element in enumerate(elements):
        kind, layer, start, end = element
        if kind != "segment":
            continue
        for point in points.get(layer, ()):
            if point in (start, end):
                continue
            if min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and \
               min(start[1], end[1]) <= point[1] <= max(start[1], end[1]):
                nodes_of[index].append((layer, point))
    return nodes_of


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Remove the stubs to cut pins
# The wiring over a cut pin goes first, since the islands' tie nets run along their pins and would shut a new
# connection out. Branches are then pruned from their ends inward until a junction or a kept pin is reached.
def prune(net, vias, kept_rects, cut_rects):
    nodes_of = graph(net.elements, vias)
    kept_nodes = set()
    for index, nodes in enumerate(nodes_of):
        for layer, point in nodes:
            for rect_layer, box in kept_rects:
                if rect_layer == layer and inside(point, box):
                    kept_nodes.add((layer, point))
    alive = [element[0] != "patch" for element in net.elements]
    for index, element in enumerate(net.elements):
        if element[0] == "patch":
            continue
        shape = element_rect(element)
        if element[0] == "via" and any(rect_layer == "li1" and inside(element[2], box) for rect_layer, box in kept_rects):
            continue
        for rect_layer, box in cut_rects:
            grown = (box[0] - CUT_CLEARANCE, box[1] - CUT_CLEARANCE, box[2] + CUT_CLEARANCE, box[3] + CUT_CLEARANCE)
            if shape is not None and shape[0] in ("met1", rect_layer) and overlaps(shape[1], grown):
                alive[index] = False
    while True:
        degree = {}
        for index, nodes in enumerate(nodes_of):
            if alive[index]:
                for node in nodes:
                    degree[node] = degree.get(node, 0) + 1
        removed = False
        for index, nodes in enumerate(nodes_of):
            if not alive[index]:
                continue
            ends = [node for node in nodes if degree[node] == 1 and node not in kept_nodes]
            if ends:
                alive[index] = False
                removed = True
        if not removed:
            break
    live_nodes = set()
    for index, nodes in enumerate(nodes_of):
        if alive[index]:
            live_nodes.update(nodes)
    kept = []
    for index, element in enumerate(net.elements):
        if element[0] == "patch":
            if (element[1], element[2]) in live_nodes:
                kept.append(element)
        elif alive[index]:
            kept.append(element)
    return kept


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Give a wire or a via its footprint on the layer that meets a cell pin
def element_rect(element):
    kind, layer, point, value = element
    if kind == "segment":
        return layer, segment_rect(element)
    if kind == "via":
        bottom, top = via_layers(VIAS, value)
        if bottom == "li1":
            return "li1", (point[0] - 85, point[1] - 85, point[0] + 85, point[1] + 85)
    return None


# Group wiring into connected pieces
def components(elements, vias):
    nodes_of = graph(elements, vias)
    owner = list(range(len(elements)))

    def find(index):
        while owner[index] != index:
            owner[index] = owner[owner[index]]
            index = owner[index]
        return index

    first = {}
    for index, nodes in enumerate(nodes_of):
        for node in nodes:
            if node in first:
                owner[find(index)] = find(first[node])
            else:
                first[node] = index
    groups = {}
    for index in range(len(elements)):
        groups.setdefault(find(index), []).append(index)
    return list(groups.values())


def segment_rect(element):
    kind, layer, start, end = element
    half = WIDTH[layer] // 2
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


# Write routing elements back as DEF paths
def routing_text(elements):
    lines = []
    for number, element in enumerate(elements):
        kind, layer, point, value = element
        lead = "      + ROUTED" if number == 0 else "      NEW"
        if kind == "segment":
            lines.append(f"{lead} {layer} ( {point[0]} {point[1]} ) ( {value[0]} {value[1]} )")
        elif kind == "via":
            lines.append(f"{lead} {layer} ( {point[0]} {point[1]} ) {value}")
        else:
            lines.append(f"{lead} {layer} ( {point[0]} {point[1]} ) RECT ( {value[0]} {value[1]} {value[2]} {value[3]} )")
    return lines


def net_text(name, pins, options, elements):
    connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
    head = f"    - {name} {connections} {options}" if options else f"    - {name} {connections}"
    lines = [head] + routing_text(elements)
    return "\n".join(lines) + " ;"


# Write routing elements as shapes of a special net
# A special rectangle needs one even side, so a patch with two odd sides grows by one unit, in the scratch DEF alone.
def special_rect(layer, x1, y1, x2, y2):
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        x2 += 1
    return f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"


def special_text(name, pins, vias, rects):
    connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
    lines = [f"    - {name} {connections} + USE SIGNAL"]
    for kind, layer, point, value in vias:
        lines.append(f"      + ROUTED {layer} 0 ( {point[0]} {point[1]} ) {value}")
    for layer, box in rects:
        lines.append(special_rect(layer, *box))
    return "\n".join(lines) + " ;"


# Read the patch's changed connections
def read_changes(path):
    new_nets = []
    cuts = {}
    adds = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "new":
            new_nets.append(words[1])
        elif words[0] == "cut":
            cuts.setdefault(words[1], []).append((words[2], words[3]))
        elif words[0] == "add":
            adds.setdefault(words[1], []).append((words[2], words[3]))
        else:
            raise SystemExit(f"metal-only: unreadable change line: {line.strip()}")
    # A pin that leaves a net and joins it again is no change of that net
    for net in list(cuts):
        for pin in list(cuts[net]):
            if pin in adds.get(net, []):
                cuts[net].remove(pin)
                adds[net].remove(pin)
    return new_nets, cuts, adds


class Change:
    def __init__(self, args):
        self.base = Def(args.base_def)
        self.macros, self.vias = read_lef(args.lef)
        read_vias(self.base, self.vias)
        VIAS.update(self.vias)
        self.components = read_components(self.base)
        self.tracks = read_tracks(self.base)
        self.new_nets, self.cuts, self.adds = read_changes(args.changes)
        self.outputs = {}
        for master, macro in self.macros.items():
            self.outputs[master] = set(pin for pin in macro["pins"] if pin in ("X", "Y", "Q", "Q_N", "HI", "LO"))
        self.nets = {}
        self.clock_rects = {}
        for statement in self.base.statements("NETS"):
            match = re.match(r"\s*- (\S+)", statement)
            self.nets[match.group(1)] = statement
            if "+ USE CLOCK" in statement.partition("+ ROUTED")[0]:
                for element in Net(statement).elements:
                    if element[0] == "segment" and element[1] in NEW_LAYERS:
                        box = segment_rect(element)
                        for bucket in buckets(box):
                            self.clock_rects.setdefault((element[1],) + bucket, []).append(box)
        for name in list(self.cuts) + list(self.adds):
            if name not in self.nets and name not in self.new_nets:
                raise SystemExit(f"metal-only: the change names net {name}, which the base lacks")

    def is_output(self, inst, pin):
        return pin in self.outputs.get(self.components[inst][0], ())

    # Sort the changed base nets by what the route must do
    def plan(self):
        plans = {}
        for name in sorted(set(self.cuts) | set(self.adds)):
            if name in self.new_nets:
                continue
            net = Net(self.nets[name])
            cut = self.cuts.get(name, [])
            added = self.adds.get(name, [])
            pins = [pin for pin in net.pins if pin not in cut] + added
            for pin in cut:
                if pin not in net.pins:
                    raise SystemExit(f"metal-only: {pin[0]}/{pin[1]} is not on {name} in the base")
            driver_cut = any(self.is_output(*pin) for pin in cut)
            if len(pins) < 2 or driver_cut:
                kept = []
                action = "whole" if len(pins) >= 2 else "empty"
            else:
                kept_rects = []
                for inst, pin in pins:
                    if (inst, pin) not in added and inst in self.components:
                        kept_rects += pin_rects(self.components, self.macros, inst, pin)
                    elif inst == "PIN":
                        raise SystemExit(f"metal-only: {name} has a port, which the change does not handle")
                cut_rects = []
                for inst, pin in cut:
                    cut_rects += pin_rects(self.components, self.macros, inst, pin)
                kept = prune(net, self.vias, kept_rects, cut_rects) if cut else net.elements
                groups = components(kept, self.vias)
                # A kept pin whose wiring went with a neighbour's cut joins the branch
                reached = set()
                kept_nodes = set(node for nodes in graph(kept, self.vias) for node in nodes)
                for inst, pin in pins:
                    if (inst, pin) in added:
                        continue
                    for rect_layer, box in pin_rects(self.components, self.macros, inst, pin):
                        if any(layer == rect_layer and inside(point, box) for layer, point in kept_nodes):
                            reached.add((inst, pin))
                orphans = [pin for pin in pins if pin not in added and pin not in reached]
                added = added + orphans
                action = "branch" if added or len(groups) > 1 else "pruned"
                targets = []
                for inst, pin in added + cut:
                    for layer, box in pin_rects(self.components, self.macros, inst, pin):
                        targets.append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
                target = (sum(x for x, y in targets) // len(targets), sum(y for x, y in targets) // len(targets))
                # A piece with no room for a tap gives up its wiring, and its pins join the branch
                taps = []
                if action == "branch":
                    dropped = set()
                    for group in groups:
                        tap = choose_tap(kept, group, target, self.clock_rects, self.tracks,
                                         re.match(r"spare_\d+_(low|high)$", name))
                        if tap is None:
                            dropped.update(group)
                        else:
                            taps.append(tap)
                    if dropped:
                        lost = [element for index, element in enumerate(kept) if index in dropped]
                        kept = [element for index, element in enumerate(kept) if index not in dropped]
                        lost_nodes = set(node for nodes in graph(lost, self.vias) for node in nodes)
                        for inst, pin in pins:
                            if (inst, pin) in added:
                                continue
                            for rect_layer, box in pin_rects(self.components, self.macros, inst, pin):
                                if any(layer == rect_layer and inside(point, box) for layer, point in lost_nodes):
                                    added.append((inst, pin))
                                    break
                        say(f"{name}: {len(dropped)} shapes of a piece with no room for a tap routed anew")
                self.adds[name] = added
                plans[name] = (net, pins, kept, action, taps, target)
                continue
            plans[name] = (net, pins, kept, action, [], None)
        for name in self.new_nets:
            plans[name] = (None, self.adds.get(name, []), [], "whole", [], None)
        return plans


# Choose where a branch meets the base wiring
# The tap is a short pin on the met1 to met3 wire nearest the target, 1 um clear of the net's own vias, so that the
# router's via to it cannot come within a notch of them (0.55 um on an island's short tie wiring). In the scratch DEF
# the held wiring leaves a hole round it, so the router meets the pin from any side, and the splice puts the wiring
# back whole. On an island's tie nets, which run along the spares' pins, a met1 tap counts 5 um farther.
def near_clock(clock_rects, layer, box, gap):
    grown = (box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap)
    for bucket in buckets(grown):
        for clock in clock_rects.get((layer,) + bucket, ()):
            if overlaps(clock, grown):
                return True
    return False


def buckets(box):
    return [(x, y) for x in range(box[0] // BUCKET, box[2] // BUCKET + 1) for y in range(box[1] // BUCKET, box[3] // BUCKET + 1)]


def choose_tap(kept, indices, target, clock_rects, tracks, crowded, clear=True):
    best = None
    for index in indices:
        kind, layer, start, end = kept[index]
        if kind != "segment" or layer not in NEW_LAYERS:
            continue
        horizontal = start[1] == end[1]
        if not on_track(tracks, layer, "Y" if horizontal else "X", start[1] if horizontal else start[0]):
            continue
        low, high = (min(start[0], end[0]), max(start[0], end[0])) if horizontal else \
            (min(start[1], end[1]), max(start[1], end[1]))
        # Keep the tap a track and more from every clock wire, on its own layer and the layers beside it
        along = min(max(target[0] if horizontal else target[1], low), high)
        for offset in range(0, max(high - low, GRID), 200):
            for sign in (1, -1):
                centre = min(max(along + sign * offset, low + GRID), high - GRID) // GRID * GRID
                point = (centre, start[1]) if horizontal else (start[0], centre)
                hole = (point[0] - TAP_HOLE, point[1] - TAP_HOLE, point[0] + TAP_HOLE, point[1] + TAP_HOLE)
                neighbours = [name for name in ROUTING if abs(ROUTING.index(name) - ROUTING.index(layer)) <= 1 and name in NEW_LAYERS]
                if clear and any(near_clock(clock_rects, name, hole, PITCH[name]) for name in neighbours):
                    continue
                reach = VIA_CLEARANCE_CROWDED if crowded else VIA_CLEARANCE
                clearance = (point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach)
                if any(element[0] == "via" and inside(element[2], clearance) for element in kept):
                    continue
                distance = abs(point[0] - target[0]) + abs(point[1] - target[1]) + (TAP_LAYER_COST[layer] if crowded else 0)
                if best is None or distance < best[0]:
                    best = (distance, index, point, horizontal)
                break
            else:
                continue
            break
    if best is None:
        return choose_tap(kept, indices, target, clock_rects, tracks, crowded, False) if clear else None
    distance, index, point, horizontal = best
    layer = kept[index][1]
    half = WIDTH[layer] // 2
    if horizontal:
        pin_box = (point[0] - TAP_HALF, point[1] - half, point[0] + TAP_HALF, point[1] + half)
    else:
        pin_box = (point[0] - half, point[1] - TAP_HALF, point[0] + half, point[1] + TAP_HALF)
    hole = (point[0] - TAP_HOLE, point[1] - TAP_HOLE, point[0] + TAP_HOLE, point[1] + TAP_HOLE)
    return layer, pin_box, hole, distance


# Hold wiring as special shapes, less the holes round its taps
def held_shapes(elements, holes):
    rects = []
    vias = []
    for element in elements:
        kind, layer, point, value = element
        if kind == "via":
            vias.append(element)
            continue
        if kind == "segment":
            box = segment_rect(element)
        else:
            box = (point[0] + value[0], point[1] + value[1], point[0] + value[2], point[1] + value[3])
        pieces = [box]
        for hole in holes:
            cut = []
            for piece in pieces:
                if not overlaps(piece, hole):
                    cut.append(piece)
                    continue
                if piece[0] < hole[0]:
                    cut.append((piece[0], piece[1], hole[0], piece[3]))
                if piece[2] > hole[2]:
                    cut.append((hole[2], piece[1], piece[2], piece[3]))
                if piece[1] < hole[1]:
                    cut.append((max(piece[0], hole[0]), piece[1], min(piece[2], hole[2]), hole[1]))
                if piece[3] > hole[3]:
                    cut.append((max(piece[0], hole[0]), hole[3], min(piece[2], hole[2]), piece[3]))
            pieces = cut
        rects += [(layer, piece) for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
    return vias, rects


# Write the scratch DEF
# Every net that the change leaves alone becomes special with its shapes, so the router can neither route nor move
# it. Changed base nets keep their pruned wiring as special shapes of a net of their own, and each branch is routed
# to a pin placed on that wiring. Clock wires on met1 to met3 grow by a track, which keeps new wires a track away.
def scratch(args):
    change = Change(args)
    plans = change.plan()
    taps = []
    special = []
    regular = []
    routed_names = set()
    for name, (net, pins, kept, action, groups, target) in sorted(plans.items()):
        if action == "branch":
            added = [pin for pin in change.adds.get(name, [])]
            holes = []
            tap_pins = []
            for tap in groups:
                layer, pin_box, hole, distance = tap
                holes.append(hole)
                tap_pins.append(("PIN", f"b1_tap_{len(taps)}"))
                taps.append((name, layer, pin_box))
                say(f"{name}: {layer} tap {distance / DBU:.1f} um from the change"
                    + ("" if not near_clock(change.clock_rects, layer, hole, PITCH[layer]) else ", within a track of a clock wire"))
            vias, rects = held_shapes(kept, holes)
            special.append(special_text(f"{name}__base", [], vias, rects))
            regular.append(net_text(name, added + tap_pins, "+ USE SIGNAL", []))
            say(f"{name}: {len(net.elements) - len(kept)} base shapes pruned, {len(groups)} pieces kept with a tap, "
                f"branch to {len(added)} new pins")
        elif action == "whole":
            regular.append(net_text(name, pins, "+ USE SIGNAL", []))
            say(f"{name}: routed whole to {len(pins)} pins")
        elif action == "pruned":
            vias, rects = held_shapes(kept, [])
            special.append(special_text(name, pins, vias, rects))
            say(f"{name}: {len(net.elements) - len(kept)} base shapes pruned")
        else:
            say(f"{name}: one pin left, no wiring")
        routed_names.add(name)
    # Clock wires at a pin that the change connects keep their own width, or the pin could not be reached
    pin_areas = {}
    for name, (net, pins, kept, action, groups, target) in plans.items():
        for inst, pin in change.adds.get(name, []) if action != "whole" else pins:
            if inst == "PIN":
                continue
            for layer, box in pin_rects(change.components, change.macros, inst, pin):
                area = (box[0] - PIN_AREA, box[1] - PIN_AREA, box[2] + PIN_AREA, box[3] + PIN_AREA)
                for bucket in buckets(area):
                    pin_areas.setdefault(bucket, []).append(area)
    held_count = 0
    grown = 0
    for statement in change.base.statements("NETS"):
        name = re.match(r"\s*- (\S+)", statement).group(1)
        if name in routed_names:
            continue
        net = Net(statement)
        extra = []
        if net.clock:
            for element in net.elements:
                if element[0] == "segment" and element[1] in NEW_LAYERS:
                    x1, y1, x2, y2 = segment_rect(element)
                    if any(overlaps((x1, y1, x2, y2), area) for bucket in buckets((x1, y1, x2, y2))
                           for area in pin_areas.get(bucket, ())):
                        continue
                    gap = CLOCK_GAP[element[1]]
                    extra.append((element[1], (x1 - gap, y1 - gap, x2 + gap, y2 + gap)))
                    grown += 1
        vias, rects = held_shapes(net.elements, [])
        special.append(special_text(name, [pin for pin in net.pins if pin[0] != "PIN"], vias, rects + extra))
        held_count += 1
    say(f"{held_count} nets held as special, {grown} clock wires grown by a track, {len(regular)} nets to route, "
        f"{len(taps)} taps")
    lines = change.base.lines
    out = []
    out += lines[:change.base.index["PINS"]]
    pins_section = change.base.section("PINS")
    pin_count = int(re.match(r"PINS (\d+)", lines[change.base.index["PINS"]]).group(1))
    out.append(f"PINS {pin_count + len(taps)} ;")
    out += pins_section
    for number, (name, layer, box) in enumerate(taps):
        x = (box[0] + box[2]) // 2
        y = (box[1] + box[3]) // 2
        out.append(f"    - b1_tap_{number} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        out.append(f"      + PORT")
        out.append(f"        + LAYER {layer} ( {box[0] - x} {box[1] - y} ) ( {box[2] - x} {box[3] - y} )")
        out.append(f"        + FIXED ( {x} {y} ) N ;")
    out += lines[change.base.index["END PINS"]:change.base.index["SPECIALNETS"]]
    special_base = change.base.section("SPECIALNETS")
    special_count = int(re.match(r"SPECIALNETS (\d+)", lines[change.base.index["SPECIALNETS"]]).group(1))
    out.append(f"SPECIALNETS {special_count + len(special)} ;")
    out += special_base
    out += special
    out.append("END SPECIALNETS")
    out.append(f"NETS {len(regular)} ;")
    out += regular
    out.append("END NETS")
    out += lines[change.base.index["END NETS"] + 1:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    with open(args.taps, "w") as handle:
        for number, (name, layer, box) in enumerate(taps):
            handle.write(f"b1_tap_{number}\t{name}\t{layer}\t{box[0]} {box[1]} {box[2]} {box[3]}\n")
    say(f"wrote {args.out}")


# Splice the routed branches and nets into the base DEF
def splice(args):
    change = Change(args)
    plans = change.plan()
    routed = Def(args.routed)
    routed_nets = {}
    for statement in routed.statements("NETS"):
        net = Net(statement)
        routed_nets[net.name] = net
    for name, (net, pins, kept, action, groups, target) in plans.items():
        if action in ("branch", "whole") and (name not in routed_nets or not routed_nets[name].elements):
            raise SystemExit(f"metal-only: the router left {name} unrouted")
        if name in routed_nets:
            for element in routed_nets[name].elements:
                layer = element[1]
                if element[0] == "via":
                    layers = via_layers(change.vias, element[3])
                    if layers[1] not in NEW_LAYERS:
                        raise SystemExit(f"metal-only: {name} uses via {element[3]} above met3")
                elif layer not in NEW_LAYERS:
                    raise SystemExit(f"metal-only: {name} has a wire on {layer}")
    out = []
    lines = change.base.lines
    out += lines[:change.base.index["NETS"]]
    count = int(re.match(r"NETS (\d+)", lines[change.base.index["NETS"]]).group(1))
    out.append(f"NETS {count + len(change.new_nets)} ;")
    statements = list(change.base.statements("NETS"))
    written = 0
    for statement in statements:
        name = re.match(r"\s*- (\S+)", statement).group(1)
        if name not in plans:
            out.append(statement)
            continue
        net, pins, kept, action, groups, target = plans[name]
        new = routed_nets[name].elements if name in routed_nets else []
        out.append(net_text(name, pins, net.options, kept + new))
        written += 1
    for name in change.new_nets:
        net, pins, kept, action, groups, target = plans[name]
        out.append(net_text(name, pins, "+ USE SIGNAL", routed_nets[name].elements))
        written += 1
    out.append("END NETS")
    out += lines[change.base.index["END NETS"] + 1:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    say(f"spliced {written} nets into {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Route a metal-only change in a scratch DEF and splice it back.")
    parser.add_argument("step", choices=["scratch", "splice"])
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps")
    parser.add_argument("--routed")
    args = parser.parse_args()
    if args.step == "scratch":
        scratch(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
