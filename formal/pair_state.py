#!/usr/bin/env python3
"""Register pairing for mutant proofs"""

import argparse
import fnmatch
import re
import json
import sys

REGISTER_TYPES = {"$ff", "$anyinit", "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff"}


def binary(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--excuse", action="append", default=[], metavar="PATTERN=WIRE")
    parser.add_argument("--free", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--no-assert", action="store_true", help="pair the starting state only")
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    module = design["modules"][arguments.top]
    cells = module["cells"]
    netnames = module["netnames"]

    # Collect the registers of each copy by name; a mapped memory word carries a serial number to drop
    copies = {"gold": {}, "gate": {}}
    for name, cell in cells.items():
        if cell["type"] not in REGISTER_TYPES:
            continue
        for side in copies:
            for prefix in (side + ".", "$flatten\\" + side + ".", "$memory\\" + side + "."):
                if name.startswith(prefix):
                    key = name[len(prefix):]
                    if prefix.startswith("$memory"):
                        key = "$memory$" + re.sub(r"\$[0-9]+$", "", key)
                    copies[side][key] = cell
    if not copies["gold"] or not copies["gate"]:
        sys.exit("pair_state: no registers under gold. or gate. in %s" % arguments.top)

    # Check that every pattern names a register, so that a renamed signal stops the proof
    excuses = []
    for entry in arguments.excuse:
        pattern, wire = entry.split("=")
        if wire not in netnames or len(netnames[wire]["bits"]) != 1:
            sys.exit("pair_state: no one-bit harness wire %s" % wire)
        excuses.append((pattern, netnames[wire]["bits"][0]))
    for pattern in arguments.free + [pattern for pattern, _ in excuses]:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in copies["gold"]):
            sys.exit("pair_state: no register matches %s" % pattern)

    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(name, kind, parameters, directions, connections):
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    def add_equal(name, gold_bits, gate_bits):
        result = new_bit()
        width = len(gold_bits)
        add_cell(name, "$eq", {"A_SIGNED": binary(0), "A_WIDTH": binary(width), "B_SIGNED": binary(0),
                               "B_WIDTH": binary(width), "Y_WIDTH": binary(1)},
                 {"A": "input", "B": "input", "Y": "output"}, {"A": gold_bits, "B": gate_bits, "Y": [result]})
        return result

    # Pair the registers and sort them by how they are asserted
    # Both copies start from one unknown state, so the proof covers every power-up value. Asserting the pairs that
    # the mutant never splits makes the comparison inductive; an excused pair is asserted only while its harness
    # wire is low.
    initial_gold, initial_gate = [], []
    always_gold, always_gate = [], []
    excused = {}
    unpaired = []
    for name, gold in sorted(copies["gold"].items()):
        gate = copies["gate"].get(name)
        gold_bits = gold["connections"]["Q"]
        if gate is None or len(gate["connections"]["Q"]) != len(gold_bits):
            unpaired.append(name)
            continue
        gate_bits = gate["connections"]["Q"]
        initial_gold += gold_bits
        initial_gate += gate_bits
        if arguments.no_assert or any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.free):
            continue
        excuse = next((bit for pattern, bit in excuses if fnmatch.fnmatchcase(name, pattern)), None)
        if excuse is None:
            always_gold += gold_bits
            always_gate += gate_bits
        else:
            excused.setdefault(excuse, ([], []))
            excused[excuse][0].extend(gold_bits)
            excused[excuse][1].extend(gate_bits)

    # Start both copies in the same state
    initial = new_bit()
    add_cell("$pair$initstate", "$initstate", {}, {"Y": "output"}, {"Y": [initial]})
    same_start = add_equal("$pair$same_start", initial_gold, initial_gate)
    add_cell("$pair$assume_same_start", "$assume", {}, {"A": "input", "EN": "input"},
             {"A": [same_start], "EN": [initial]})

    # Assert the pairs that must stay equal
    if always_gold:
        same = add_equal("$pair$same", always_gold, always_gate)
        add_cell("$pair$assert_same", "$assert", {}, {"A": "input", "EN": "input"}, {"A": [same], "EN": ["1"]})
    for index, (excuse, (gold_bits, gate_bits)) in enumerate(excused.items()):
        same = add_equal("$pair$same_excused%d" % index, gold_bits, gate_bits)
        enable = new_bit()
        add_cell("$pair$not_excused%d" % index, "$not",
                 {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                 {"A": "input", "Y": "output"}, {"A": [excuse], "Y": [enable]})
        add_cell("$pair$assert_excused%d" % index, "$assert", {}, {"A": "input", "EN": "input"},
                 {"A": [same], "EN": [enable]})

    json.dump(design, open(arguments.output, "w"))
    print("pair_state: %d register bits paired, %d asserted in every cycle, %d with an excuse, unpaired: %s"
          % (len(initial_gold), len(always_gold), sum(len(bits[0]) for bits in excused.values()),
             ", ".join(unpaired) or "none"))


if __name__ == "__main__":
    main()
