#!/usr/bin/env python3
"""Endpoint timing of the flow, flat timing and sign-off side by side."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

# Checks compared
# Each is the check's name, the path delay in the engines' files and the corner role of its sessions.
CHECKS = {"setup": "max", "hold": "min"}

# Endpoints taken from each engine: the worst overall and the worst of each path group
WORST_OVERALL = {"setup": 4, "hold": 3}
WORST_PER_GROUP = {"setup": 2, "hold": 1}

# Flow slack below which an endpoint counts as near-critical for the margin
CRITICAL_NS = {"setup": 1.0, "hold": 0.3}

# Names of the engines in the report
ENGINES = {"flow": "flow's", "cross": "flow's on sign-off's extraction", "flat": "flat", "signoff": "sign-off's"}

PARTITION = re.compile(r"^(u_partition\d+)/(.+)$")


def fail(message):
    sys.exit(f"correlation: FAIL {message}")


def plain(name):
    return name.replace("\\", "")


def read_engine(path, delay):
    """Worst path to each endpoint of one session: {endpoint: row}."""
    if not path.is_file():
        fail(f"no endpoint file at {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 12:
            fail(f"{path}:{number} cannot be read: '{line}'")
        if fields[1] != delay:
            continue
        endpoint = plain(fields[4])
        row = {"role": fields[2], "group": fields[3], "start": plain(fields[5]), "slack": float(fields[6]),
               "arrival": float(fields[7]), "required": float(fields[8]), "capture": float(fields[9]),
               "crpr": float(fields[10]), "margin": float(fields[11])}
        if endpoint not in rows or row["slack"] < rows[endpoint]["slack"]:
            rows[endpoint] = row
    if not rows:
        fail(f"{path} holds no {delay} path")
    return rows


def read_signoff(path, delay):
    """Slack of every endpoint in sign-off's own timing facts."""
    if not path.is_file():
        fail(f"no sign-off timing facts at {path}")
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) != 7:
            fail(f"{path}: cannot read the slack line '{line}'")
        endpoint = plain(fields[5])
        row = {"role": fields[2], "group": "", "start": plain(fields[6]), "slack": float(fields[4])}
        if endpoint not in rows or row["slack"] < rows[endpoint]["slack"]:
            rows[endpoint] = row
    if not rows:
        fail(f"{path} holds no {delay} slack")
    return rows


def split_levels(rows, level):
    """The flat session's endpoints that belong to one level.

    The top keeps its own endpoints, and the worst path through each partition input, where the top's own timing
    ends. The partition takes the worst of its four instances at each of its own endpoints and outputs, and keeps
    the instance's name.
    """
    kept = {}
    for endpoint, row in rows.items():
        match = PARTITION.match(endpoint)
        if level == "lauderet":
            if not match or row["role"] == "through_input":
                kept[endpoint] = row
            continue
        if not match or row["role"] == "through_input":
            continue
        local = match.group(2)
        start = PARTITION.match(row["start"])
        row = dict(row, instance=match.group(1), start=start.group(2) if start else row["start"])
        if local not in kept or row["slack"] < kept[local]["slack"]:
            kept[local] = row
    if not kept:
        fail(f"the flat session has no endpoint of {level}")
    return kept


def choose(engines, check, asked):
    """Endpoints of the table, each with the engines and reasons that chose it."""
    groups = {endpoint: row["group"] for endpoint, row in engines["flow"].items()}
    chosen = defaultdict(list)
    for name in ("flow", "flat", "signoff"):
        ranked = sorted(engines[name].items(), key=lambda item: item[1]["slack"])
        for endpoint, _ in ranked[:WORST_OVERALL[check]]:
            chosen[endpoint].append(f"{name} worst")
        by_group = defaultdict(list)
        for endpoint, row in ranked:
            by_group[groups.get(endpoint) or row["group"] or row["role"]].append(endpoint)
        for group, endpoints in by_group.items():
            for endpoint in endpoints[:WORST_PER_GROUP[check]]:
                chosen[endpoint].append(f"{name} {group}")
    for name in ("flat", "signoff"):
        gaps = [(row["slack"] - engines[name][endpoint]["slack"], endpoint) for endpoint, row in engines["flow"].items()
                if row["slack"] < CRITICAL_NS[check] and endpoint in engines[name]]
        if gaps:
            chosen[max(gaps)[1]].append(f"largest gap to {name}")
    for endpoint in asked:
        chosen[endpoint].append("asked")
    return chosen


def short(name, width=58):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("output_dir", type=pathlib.Path)
    parser.add_argument("--name", help="name of the layout in the output files; default the level")
    parser.add_argument("--setup", nargs=4, metavar=("FLOW", "FLOW_SIGNOFF_RC", "FLAT", "SIGNOFF"), type=pathlib.Path,
                        required=True, help="endpoint files of the slow corner's sessions, and sign-off's facts")
    parser.add_argument("--hold", nargs=4, metavar=("FLOW", "FLOW_SIGNOFF_RC", "FLAT", "SIGNOFF"), type=pathlib.Path,
                        help="the same at the fast corner")
    parser.add_argument("--asked", type=pathlib.Path, action="append", default=[],
                        help="file of endpoints that the setup table must hold, one a line")
    args = parser.parse_args()
    args.name = args.name or args.level

    asked = []
    for path in args.asked:
        if not path.is_file():
            fail(f"no endpoint list at {path}")
        asked += [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]

    args.output_dir.mkdir(parents=True, exist_ok=True)
    missing = []
    tables = []
    summary = []
    for check, files in (("setup", args.setup), ("hold", args.hold)):
        if files is None:
            continue
        delay = CHECKS[check]

        # Read the four engines
        flow_path, cross_path, flat_path, signoff_path = files
        engines = {
            "flow": read_engine(flow_path, delay),
            "cross": read_engine(cross_path, delay),
            "flat": split_levels(read_engine(flat_path, delay), args.level),
            "signoff": read_signoff(signoff_path, delay),
        }
        for name, rows in engines.items():
            worst = min(rows.items(), key=lambda item: item[1]["slack"])
            print(f"correlation: {args.name} {check}, {ENGINES[name]} session: {len(rows)} endpoints, "
                  f"worst {worst[1]['slack']:+.4f} ns at {worst[0]}")

        # Take every chosen endpoint from every engine
        chosen = choose(engines, check, asked if check == "setup" else [])
        rows = []
        for endpoint, reasons in chosen.items():
            found = {}
            for name, table in engines.items():
                if endpoint not in table:
                    missing.append(f"{endpoint} has no {check} path in the {ENGINES[name]} session "
                                   f"({', '.join(reasons)})")
                    continue
                found[name] = table[endpoint]
            if len(found) == len(engines):
                rows.append((endpoint, found, reasons))
        rows.sort(key=lambda item: item[1]["signoff"]["slack"])

        # Tabulate
        header = ["endpoint", "start", "flow", "flat", "sign-off", "flow on sign-off RC", "sign-off - flow",
                  "sign-off - flat"]
        body = []
        lines = []
        for endpoint, found, reasons in rows:
            flow, cross, flat, signoff = (found[name]["slack"] for name in ("flow", "cross", "flat", "signoff"))
            flat_text = f"{flat:+.3f}" + (f" ({found['flat']['instance'][-1]})" if "instance" in found["flat"] else "")
            body.append([short(endpoint), short(found["signoff"]["start"], 40), f"{flow:+.3f}", flat_text,
                         f"{signoff:+.3f}", f"{cross:+.3f}", f"{signoff - flow:+.3f}", f"{signoff - flat:+.3f}"])
            lines.append("\t".join([check, endpoint, found["signoff"]["start"], found["flow"]["group"],
                                    f"{flow:.4f}", f"{flat:.4f}", f"{signoff:.4f}", f"{cross:.4f}",
                                    found["flat"].get("instance", ""), "; ".join(reasons)]))
            print(f"correlation: {check} {endpoint}: flow {flow:+.4f}, flat {flat:+.4f}, sign-off {signoff:+.4f}, "
                  f"flow on sign-off RC {cross:+.4f} ns")
        tables.append((check, rst_table(header, body), lines))

        # Measure how far the flow reads above the others on near-critical endpoints
        common = [endpoint for endpoint, row in engines["flow"].items() if row["slack"] < CRITICAL_NS[check]
                  and endpoint in engines["signoff"] and endpoint in engines["flat"]]
        if common:
            over_signoff = max(common, key=lambda e: engines["flow"][e]["slack"] - engines["signoff"][e]["slack"])
            over_flat = max(common, key=lambda e: engines["flow"][e]["slack"] - engines["flat"][e]["slack"])
            gap_signoff = engines["flow"][over_signoff]["slack"] - engines["signoff"][over_signoff]["slack"]
            gap_flat = engines["flow"][over_flat]["slack"] - engines["flat"][over_flat]["slack"]
            summary.append(f"correlation: {args.name} {check}: on {len(common)} endpoints under "
                           f"{CRITICAL_NS[check]} ns in the flow, the flow reads at most {gap_signoff:+.4f} ns above sign-off ({over_signoff}) and "
                           f"{gap_flat:+.4f} ns above flat timing ({over_flat})")
        else:
            summary.append(f"correlation: {args.name} {check}: no endpoint under {CRITICAL_NS[check]} ns in the flow")

    # Write only a complete table
    if missing:
        for line in missing:
            print(f"correlation: FAIL {line}")
        fail(f"{len(missing)} endpoints missing from an engine's report")
    for line in summary:
        print(line)
    for check, table, lines in tables:
        (args.output_dir / f"{args.name}_{check}.rst").write_text(table + "\n")
        (args.output_dir / f"{args.name}_{check}.tsv").write_text("\n".join(lines) + "\n")
        print(f"correlation: wrote {args.output_dir / f'{args.name}_{check}.rst'}, {len(lines)} endpoints")


if __name__ == "__main__":
    main()
