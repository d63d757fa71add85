#!/usr/bin/env python3
"""SRAM derates from the kit's own cells."""

import pathlib
import re
import sys

CELL_LIBS = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib")
CORNERS = {"typical": "tt_025C_1v80", "slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}

# Arcs compared between corners
# Each is a cell, an output or checked pin, its related pin, a table name and the table entry (slew, load) read.
ARCS = [
    ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK", "cell_rise", "flip-flop clock to output, rising"),
    ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK", "cell_fall", "flip-flop clock to output, falling"),
    ("sky130_fd_sc_hd__buf_2", "X", "A", "cell_rise", "buffer, rising"),
    ("sky130_fd_sc_hd__buf_2", "X", "A", "cell_fall", "buffer, falling"),
    ("sky130_fd_sc_hd__clkbuf_4", "X", "A", "cell_rise", "clock buffer, rising"),
    ("sky130_fd_sc_hd__clkbuf_4", "X", "A", "cell_fall", "clock buffer, falling"),
    ("sky130_fd_sc_hd__dfxtp_1", "D", "CLK", "rise_constraint", "flip-flop setup, rising data"),
    ("sky130_fd_sc_hd__dfxtp_1", "D", "CLK", "fall_constraint", "flip-flop setup, falling data"),
]


def cell_text(text, cell):
    start = text.index(f'cell ("{cell}")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise ValueError(f"cell {cell} not closed")


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise ValueError("block not closed")


def table(text, cell, pin, related, name, setup):
    body = cell_text(text, cell)
    pin_body = block(body, body.index(f'pin ("{pin}")'))
    for match in re.finditer(r"timing \(\) \{", pin_body):
        timing = block(pin_body, match.start())
        if f'related_pin : "{related}"' not in timing:
            continue
        if setup and "setup_rising" not in timing:
            continue
        if not setup and "timing_type" in timing and "combinational" not in timing and "rising_edge" not in timing:
            continue
        found = re.search(name + r'\s*\("[^"]*"\)\s*\{(.*?)\}', timing, re.S)
        if not found:
            continue
        rows = re.search(r'values\s*\((.*?)\);', found.group(1), re.S).group(1)
        values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
        return values
    raise ValueError(f"{cell} {pin} {related} {name}: no table")


def main():
    texts = {}
    for role, corner in CORNERS.items():
        path = CELL_LIBS / f"sky130_fd_sc_hd__{corner}.lib"
        print(f"sram_derates: reading {path}")
        texts[role] = path.read_text()

    late = []
    early = []
    print(f"{'arc':40s} {'tt ns':>8s} {'ss ns':>8s} {'ff ns':>8s} {'ss/tt':>7s} {'ff/tt':>7s}")
    for cell, pin, related, name, label in ARCS:
        setup = "constraint" in name
        values = {role: table(texts[role], cell, pin, related, name, setup) for role in CORNERS}
        # Read the table's middle entry, a moderate slew and load
        row = len(values["typical"]) // 2
        column = len(values["typical"][row]) // 2
        typical = values["typical"][row][column]
        slow = values["slow"][row][column]
        fast = values["fast"][row][column]
        late.append(slow / typical)
        early.append(fast / typical)
        print(f"{cell.split('__')[1] + ' ' + label:40s} {typical:8.4f} {slow:8.4f} {fast:8.4f} {slow / typical:7.3f} {fast / typical:7.3f}")

    # Take the worse ratio each way
    print(f"sram_derates: late derate at the slow corner {max(late):.3f}, early derate at the fast corner {min(early):.3f}")


if __name__ == "__main__":
    main()
