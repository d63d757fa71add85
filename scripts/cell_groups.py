#!/usr/bin/env python3
"""Cells of a final layout by group: logic, spares, clock tree, repair and physical cells."""

import argparse
import pathlib
import re
import sys
from collections import Counter, defaultdict

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|fakediode)_")

# Kinds of repair cell, by the name that the step gives each new cell
# Each is a kind, its part and the name pattern. The SRAM pin buffers are the flow's own, one for each address and
# mask pin, and the SRAM antenna repeaters the flow's own, one for each SRAM pin of a net that the router's antenna
# repair could not mend. Tie cells take the name of the pin they tie.
REPAIR_KINDS = [
    ("slew", "electrical", re.compile(r"^load_slew\d+$")),
    ("capacitance", "electrical", re.compile(r"^max_cap\d+$")),
    ("fanout", "electrical", re.compile(r"^fanout\d+$")),
    ("long wire", "electrical", re.compile(r"^wire\d+$")),
    ("SRAM pin", "electrical", re.compile(r"^u_(mask_sram\d|meta_sram)_(addr|wmask)\d_\d+_buffer$")),
    ("timing buffer", "timing", re.compile(r"^(rebuffer|split)\d+$")),
    ("timing logic", "timing", re.compile(r"^(remap|clone)\d+$")),
    ("hold", "hold", re.compile(r"^hold\d+$")),
    ("port", "port", re.compile(r"^(input|output)\d+$")),
    ("antenna repeater", "antenna", re.compile(r"^antbuf\d+$")),
    ("SRAM antenna repeater", "antenna", re.compile(r"^sram_antbuf\d+$")),
    ("antenna load", "antenna", re.compile(r"^antload\d+$")),
    ("tie", "tie", re.compile(r"^.+_\d+$")),
]
ANTENNA_DIODE = re.compile(r"^ANTENNA_\d+$")

# Kinds that the logs count together
LOGGED_TOGETHER = {"electrical": ("slew", "capacitance", "fanout", "long wire")}

SHARES_SHOWN = 4


def fail(message):
    sys.exit(f"cell-groups: FAIL {message}")


def read_components(path):
    cells = []
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells.append((fields[1].replace("\\", ""), fields[2]))
    if not cells:
        sys.exit(f"cell-groups: FAIL {path} holds no COMPONENTS section")
    return cells


def read_nets(path):
    """Each signal net's name and its connections, as (instance or PIN, pin)."""
    nets = []
    with open(path) as source:
        inside = False
        text = []
        for line in source:
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                text.append(line)
    for statement in "".join(text).split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        head = statement.split(" + ")[0]
        name = head.split()[1].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin.replace("\\", ""))
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets.append((name, pins, "+ USE CLOCK" in statement))
    if not nets:
        fail(f"{path} holds no NETS section")
    return nets


def read_inputs(path):
    """Input ports of the layout, which drive their nets."""
    inputs = set()
    with open(path) as source:
        text = source.read()
    start = text.find("\nPINS ")
    if start < 0:
        fail(f"{path} holds no PINS section")
    for statement in text[start:text.find("\nEND PINS", start)].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET .*\+ DIRECTION INPUT", statement, re.S)
        if match:
            inputs.add(match.group(1).replace("\\", ""))
    return inputs


def read_clock_drivers(nets):
    """Instances that drive a clock net through an X or Y pin."""
    drivers = set()
    for _, pins, clock in nets:
        if clock:
            drivers.update(inst for inst, pin in pins if pin in ("X", "Y"))
    return drivers


def read_synthesized(path):
    names = set()
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        sys.exit(f"cell-groups: FAIL {path} holds no cell instance")
    return names


def read_outputs(lefs):
    """Output pins of each cell and macro: {master: set of pins}."""
    outputs = defaultdict(set)
    for lef in lefs:
        macro = pin = None
        for line in pathlib.Path(lef).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin and fields[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
    if not outputs:
        fail(f"no pin directions in {' '.join(lefs)}")
    return outputs


def group(name, master, synthesized, clock_drivers):
    if master.startswith("sky130_sram") or not master.startswith("sky130_fd_sc_hd"):
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if PHYSICAL.search(master) or (master.endswith("__diode_2") and name.startswith("ANTENNA")):
        return "physical"
    if name in synthesized:
        return "logic"
    if name in clock_drivers:
        return "clock tree"
    if name.startswith(("scan_in_buffer", "scan_out_buffer")):
        return "scan"
    return "repair"


def repair_kind(name, master):
    for kind, _, pattern in REPAIR_KINDS:
        if kind == "tie" and not master.endswith("__conb_1"):
            continue
        if pattern.match(name):
            return kind
    return None


def bus(instance, pin):
    """The bus of a driver or load pin.

    Indices and the numbers of repeated units (u_partition2, u_mask_sram6) are collapsed, and the register's cell
    suffix is dropped.
    """
    text = f"port {pin}" if instance == "PIN" else f"{re.sub(r'[$]_[A-Z0-9_]+_$', '', instance)}/{pin}"
    text = re.sub(r"\b(u_[a-z_]*[a-z])\d+\b", r"\1*", text)
    return re.sub(r"\[\d+\]", "[*]", text)


def read_log_lines(path):
    """The log lines that count each kind: {kind: (rule, [patterns])}."""
    lines = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("exact", "at most"):
            fail(f"{path}:{number} cannot be read: '{line}'")
        lines.setdefault(fields[0], (fields[1], []))[1].append(re.compile(fields[2]))
    return lines


def read_logs(folder, log_lines):
    """What the steps inserted of each kind, summed over every stage log of the layout."""
    logs = sorted(pathlib.Path(folder).glob("*.log"))
    if not logs:
        fail(f"no stage logs in {folder}")
    counts = Counter()
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            for kind, (_, patterns) in log_lines.items():
                for pattern in patterns:
                    match = pattern.search(line)
                    if match:
                        counts[kind] += int(match.group(1))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("synthesized")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros, for pin directions")
    parser.add_argument("--logs", help="folder of the flow's stage logs, to compare with what each step inserted")
    parser.add_argument("--log-lines", help="the log lines that count each kind, with the rule for the layout's count")
    args = parser.parse_args()

    synthesized = read_synthesized(args.synthesized)
    nets = read_nets(args.def_file)
    clock_drivers = read_clock_drivers(nets)
    components = read_components(args.def_file)
    counts = Counter()
    repair_names = Counter()
    kinds = {}
    unclassified = []
    diodes = 0
    for name, master in components:
        kind = group(name, master, synthesized, clock_drivers)
        counts[kind] += 1
        if kind == "physical" and ANTENNA_DIODE.match(name):
            diodes += 1
        if kind != "repair":
            continue
        repair_names[re.sub(r"\d+$", "", name.split("/")[-1]) if not name.startswith("_") else "resized or split"] += 1
        kinds[name] = repair_kind(name, master)
        if kinds[name] is None:
            unclassified.append(f"{name} ({master})")
    placed_logic = counts["logic"]
    print(f"cell-groups: {args.level}: {len(synthesized)} synthesized cells, {placed_logic} of them in the layout")
    for kind in ("logic", "spares", "clock tree", "repair", "scan", "physical", "macros"):
        print(f"cell-groups: {args.level}: {kind:<10} {counts[kind]:7d}")
    top = ", ".join(f"{kind} {count}" for kind, count in repair_names.most_common(8))
    print(f"cell-groups: {args.level}: repair cells by name: {top}")
    if placed_logic == 0:
        sys.exit(f"cell-groups: FAIL {args.level}: no synthesized cell found in {args.def_file}")

    # Split the repair cells by kind
    by_kind = Counter(kind for kind in kinds.values() if kind)
    for kind, part, _ in REPAIR_KINDS:
        share = 100.0 * by_kind[kind] / max(1, counts["repair"])
        print(f"cell-groups: {args.level}: repair, {part:<10} {kind:<16} {by_kind[kind]:7d} ({share:4.1f}%)")
    print(f"cell-groups: {args.level}: physical, antenna diodes {diodes}")

    # Trace each repair cell to the net it serves
    # A single-input cell is traced up through other repair cells to the first driver that is no repair cell; a
    # tie cell or a rebuilt gate is traced down to its first load that is no repair cell.
    outputs = read_outputs(args.lef) if args.lef else None
    if outputs is not None:
        masters = dict(components)
        ports = read_inputs(args.def_file)
        driver_of, loads_of, inputs_of, output_net = {}, defaultdict(list), defaultdict(list), {}
        for net, pins, _ in nets:
            for inst, pin in pins:
                if inst == "PIN":
                    is_driver = pin in ports
                else:
                    is_driver = pin in outputs.get(masters.get(inst), ())
                if is_driver:
                    driver_of[net] = (inst, pin)
                    if inst != "PIN":
                        output_net[inst] = net
                else:
                    loads_of[net].append((inst, pin))
                    inputs_of[inst].append(net)
        shares = defaultdict(Counter)
        for name, kind in kinds.items():
            if kind is None:
                continue
            seen = set()
            if len(inputs_of[name]) == 1:
                net = inputs_of[name][0]
                while True:
                    inst, pin = driver_of.get(net, ("?", net))
                    if inst not in kinds or inst in seen or len(inputs_of[inst]) != 1:
                        break
                    seen.add(inst)
                    net = inputs_of[inst][0]
                shares[kind][bus(inst, pin)] += 1
                continue
            net = output_net.get(name)
            inst, pin = "?", "open"
            while net is not None:
                loads = loads_of.get(net, [])
                if not loads:
                    break
                inst, pin = loads[0]
                if inst not in kinds or inst in seen:
                    break
                seen.add(inst)
                net = output_net.get(inst)
            shares[kind][bus(inst, pin)] += 1
        for kind, _, _ in REPAIR_KINDS:
            # Rebuilt gates have several inputs and serve no single net
            if by_kind[kind] and kind != "timing logic":
                largest = "; ".join(f"{key} {count}" for key, count in shares[kind].most_common(SHARES_SHOWN))
                print(f"cell-groups: {args.level}: largest {kind} shares: {largest}")

    # Compare with what the steps inserted
    # A later step can remove what an earlier one inserted, so most kinds can only be fewer than the logs count.
    failed = False
    if args.logs:
        log_lines = read_log_lines(args.log_lines)
        logged = read_logs(args.logs, log_lines)
        found = {kind: by_kind[kind] for kind, _, _ in REPAIR_KINDS}
        found["antenna diode"] = diodes
        for kind, parts in LOGGED_TOGETHER.items():
            found[kind] = sum(by_kind[part] for part in parts)
        for kind, (rule, _) in log_lines.items():
            if kind not in found:
                fail(f"{args.log_lines} names the kind '{kind}', which the layout has no count of")
            verdict = ""
            if rule == "exact" and found[kind] != logged[kind]:
                verdict = ": FAIL"
            elif found[kind] > logged[kind]:
                verdict = ": FAIL"
            bound = "must equal" if rule == "exact" else "may not exceed"
            print(f"cell-groups: {args.level}: {kind}: {found[kind]} in the layout, which {bound} the "
                  f"{logged[kind]} that the steps inserted{verdict}")
            failed = failed or bool(verdict)
        unlogged = [kind for kind, _, _ in REPAIR_KINDS if by_kind[kind] and kind not in log_lines
                    and not any(kind in parts for parts in LOGGED_TOGETHER.values())]
        print(f"cell-groups: {args.level}: no log count for {', '.join(unlogged)}")

    if unclassified:
        for entry in unclassified[:10]:
            print(f"cell-groups: FAIL {args.level}: repair cell of no known kind: {entry}")
        fail(f"{args.level}: {len(unclassified)} repair cells of no known kind")
    if failed:
        fail(f"{args.level}: a repair kind does not match the steps' logs")


if __name__ == "__main__":
    main()
