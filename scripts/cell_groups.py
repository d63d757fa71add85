#!/usr/bin/env python3
"""Cells of a final layout by group: logic, spares, clock tree, repair and physical cells."""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|fakediode)_")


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


def read_clock_drivers(path):
    """Instances that drive a clock net through an X or Y pin."""
    drivers = set()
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
    for net in "".join(text).split(";"):
        if "+ USE CLOCK" not in net:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net):
            if pin in ("X", "Y"):
                drivers.add(inst.replace("\\", ""))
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("synthesized")
    args = parser.parse_args()

    synthesized = read_synthesized(args.synthesized)
    clock_drivers = read_clock_drivers(args.def_file)
    counts = Counter()
    repair_kinds = Counter()
    for name, master in read_components(args.def_file):
        kind = group(name, master, synthesized, clock_drivers)
        counts[kind] += 1
        if kind == "repair":
            repair_kinds[re.sub(r"\d+$", "", name.split("/")[-1]) if not name.startswith("_") else "resized or split"] += 1
    placed_logic = counts["logic"]
    print(f"cell-groups: {args.level}: {len(synthesized)} synthesized cells, {placed_logic} of them in the layout")
    for kind in ("logic", "spares", "clock tree", "repair", "scan", "physical", "macros"):
        print(f"cell-groups: {args.level}: {kind:<10} {counts[kind]:7d}")
    top = ", ".join(f"{kind} {count}" for kind, count in repair_kinds.most_common(8))
    print(f"cell-groups: {args.level}: repair cells by name: {top}")
    if placed_logic == 0:
        sys.exit(f"cell-groups: FAIL {args.level}: no synthesized cell found in {args.def_file}")


if __name__ == "__main__":
    main()
