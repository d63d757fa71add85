#!/usr/bin/env python3
"""Cells added by the ECO, by group."""

import collections
import re
import sys

FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")
DIODE = re.compile(r"sky130_fd_sc_hd__diode_")
REPAIR = re.compile(r"^(load_slew|rebuffer|hold|antbuf|antload)\d+$")

# Groups of the added cells, in the order of the table
# A cell whose name matches none of them stops the script, so that no cell goes uncounted.
GROUPS = [
    ("logic", "added logic as synthesized", re.compile(
        r"^(u_dead_sector_mask\..*|eco_\d+_|eco_(read_back|read_back_high|read_back_low|reply_select|read_select)_gate_\d+)$")),
    ("split", "frozen repeaters split to drive the masked data", re.compile(r"^(load_slew|rebuffer)\d+_masked$")),
    ("clock", "clock buffers that drive the added clock gates", re.compile(r"^eco_clock_tap_\d+$")),
    ("row", "drivers and repeaters of the nets round the partition row", re.compile(r"^eco_long_(start|corner)_?\d*")),
    ("isolation", "buffers that keep added loads off frozen drivers", re.compile(r"^eco_isolation")),
    ("repair", "repair buffers", REPAIR),
]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"eco-cells: cannot read {path}: {error}")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"eco-cells: {path} has no COMPONENTS section")
    for line in section.group(1).splitlines():
        match = re.match(r"\s*- (\S+) (\S+) ", line)
        if match:
            components[match.group(1)] = match.group(2)
        elif line.strip().startswith("-"):
            sys.exit(f"eco-cells: cannot parse component line in {path}: {line.strip()}")
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"eco-cells: {path} has no NETS section")
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = block.split()[0]
        head = re.split(r"\+ (ROUTED|USE|NONDEFAULTRULE|SOURCE|FIXED|COVER)", block)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not components or not nets:
        sys.exit(f"eco-cells: {path} holds no components or nets")
    return components, nets


if len(sys.argv) != 3:
    sys.exit("usage: eco_added_cells.py FROZEN.def ECO.def")
frozen, _ = read_def(sys.argv[1])
print(f"eco-cells: frozen database {len(frozen)} components")
final, nets = read_def(sys.argv[2])
print(f"eco-cells: ECO database {len(final)} components")

# Find the added cells
added = {name: master for name, master in final.items() if name not in frozen}
removed = [name for name, master in frozen.items() if name not in final and not FILL.match(master)]
if removed:
    sys.exit(f"eco-cells: {len(removed)} frozen cells removed, such as {removed[0]}")
added = {name: master for name, master in added.items() if not FILL.match(master)}
diodes = sorted(name for name, master in added.items() if DIODE.match(master))
cells = {name: master for name, master in added.items() if not DIODE.match(master)}
if not cells:
    sys.exit("eco-cells: the ECO database adds no cells")

# Trace each repair buffer to the sinks of its tree
outputs = {}
sinks = collections.defaultdict(list)
for net, pins in nets.items():
    for instance, pin in pins:
        if pin in ("X", "Y"):
            outputs[instance] = net
    for instance, pin in pins:
        sinks[net].append((instance, pin))


def tree_sinks(instance, depth=0):
    found = []
    for sink, pin in sinks.get(outputs.get(instance, ""), []):
        if sink == instance:
            continue
        if REPAIR.match(sink) and depth < 20:
            found += tree_sinks(sink, depth + 1)
        else:
            found.append(pin)
    return found


# Count the groups
counts = collections.Counter()
repair_kinds = collections.Counter()
for name in sorted(cells):
    for key, _, pattern in GROUPS:
        if pattern.match(name):
            counts[key] += 1
            break
    else:
        sys.exit(f"eco-cells: added cell {name} ({cells[name]}) belongs to no group")
    if REPAIR.match(name):
        kind = re.match(r"[a-z_]+?(?=\d)", name).group(0)
        pins = set(tree_sinks(name))
        if pins == {"RESET_B"}:
            kind = "reset"
        repair_kinds[kind] += 1

# Report
for key, text, _ in GROUPS:
    print(f"eco-cells: {counts[key]:5d}  {text}")
labels = {"reset": "reset tree of the added registers", "load_slew": "slew and capacitance",
          "rebuffer": "setup", "hold": "hold", "antbuf": "antenna", "antload": "antenna"}
for kind, number in sorted(repair_kinds.items()):
    print(f"eco-cells:        {number:4d}  repair, {labels.get(kind, kind)} ({kind})")
print(f"eco-cells: {len(cells):5d}  cells added, without fill, taps and antenna diodes")
print(f"eco-cells: {len(diodes):5d}  antenna diodes added")
