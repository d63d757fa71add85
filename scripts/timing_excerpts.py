#!/usr/bin/env python3
"""Worst timing paths of a sign-off run."""

import argparse
import json
import pathlib
import re
import sys

# Excerpts taken
# Each is a mode, a check, a corner role and the sign-off report that holds the check's paths.
EXCERPTS = [
    ("func", "setup", "slow", "setup.rpt"),
    ("func", "recovery", "slow", "setup.rpt"),
    ("func", "hold", "fast", "hold.rpt"),
    ("shift", "setup", "slow", "setup.rpt"),
    ("shift", "hold", "fast", "hold.rpt"),
]

# The path reports give slack to 4 decimals and the summary to 5 significant digits.
SLACK_TOLERANCE_NS = 0.001
TIE_NS = 0.00005


def fail(message):
    sys.exit(f"timing-excerpts: FAIL {message}")


def read_paths(report):
    """Split a path report into paths, each a dict with its lines, endpoint, check and slack."""
    paths = []
    current = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"lines": [], "endpoint": None, "ending": "", "type": None, "slack": None}
            paths.append(current)
        if current is None:
            continue
        current["lines"].append(line)
        if line.startswith("Endpoint:"):
            current["endpoint"] = line.split()[1]
            current["ending"] = line
        elif current["lines"][-2:-1] == [current["ending"]] and line.strip().startswith("("):
            current["ending"] += " " + line.strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split()[-1]
        match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            current["slack"] = float(match.group(1))
            current = None
    for path in paths:
        if path["endpoint"] is None or path["type"] not in ("max", "min") or path["slack"] is None:
            fail(f"{report} holds a path that cannot be read, starting '{path['lines'][0]}'")
        path["check"] = classify(path)
    return paths


def classify(path):
    ending = path["ending"]
    if "recovery check" in ending:
        return "recovery"
    if "removal check" in ending:
        return "removal"
    if "output port" in ending:
        return "output_" + ("setup" if path["type"] == "max" else "hold")
    return "setup" if path["type"] == "max" else "hold"


def summary_item(report_json, name):
    """Slack, start and end of one item of the sign-off slack check."""
    items = report_json.get("checks", {}).get("slack", {}).get("items", [])
    for item in items:
        if item.get("name") == name:
            match = re.match(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \([^)]*\), (\S+) to (\S+)$", item.get("text", ""))
            if not match:
                fail(f"cannot read the sign-off item {name}: '{item.get('text')}'")
            return float(match.group(1)), match.group(2), match.group(3), item["text"]
    fail(f"the sign-off summary has no item {name}")


def ends_at(path, pin):
    return pin == path["endpoint"] or pin.startswith(path["endpoint"] + "/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=pathlib.Path, help="folder of one sign-off run")
    parser.add_argument("output_dir", type=pathlib.Path)
    parser.add_argument("name", help="configuration name, the first word of each file")
    parser.add_argument("--slow", required=True, help="slow corner")
    parser.add_argument("--fast", required=True, help="fast corner")
    args = parser.parse_args()

    # Read the run's summary
    summary_path = args.signoff_dir / "report.json"
    if not summary_path.is_file():
        fail(f"no sign-off summary at {summary_path}")
    report_json = json.loads(summary_path.read_text())
    verdict = report_json.get("verdict", "unknown")
    print(f"timing-excerpts: {args.name} from {args.signoff_dir}, verdict {verdict}")

    corners = {"slow": args.slow, "fast": args.fast}
    excerpts = []
    for mode, check, role, report_name in EXCERPTS:
        corner = corners[role]

        # Find the worst path of the check
        report = args.signoff_dir / "timing" / mode / corner / report_name
        if not report.is_file():
            fail(f"no path report at {report}")
        paths = [path for path in read_paths(report) if path["check"] == check]
        if not paths:
            fail(f"{report} holds no {check} path")
        worst_slack = min(path["slack"] for path in paths)

        # Take the path that the sign-off summary names
        slack, _, end, text = summary_item(report_json, f"{check}/{mode}/{corner}")
        if abs(slack - worst_slack) > SLACK_TOLERANCE_NS:
            fail(f"{report} gives a worst {check} slack of {worst_slack} ns, the summary {slack} ns")
        tied = [path for path in paths if path["slack"] - worst_slack <= TIE_NS]
        named = [path for path in tied if ends_at(path, end)]
        if not named:
            fail(f"{report} has no worst {check} path ending at {end}, which the summary names")
        path = named[0]

        # Compose the excerpt
        target = args.output_dir / f"{args.name}_{mode}_{check}_{corner}.txt"
        heading = f"{args.name}: worst {check} path, mode {mode}, corner {corner}"
        lines = [heading, "=" * len(heading), "",
                 f"Path report: {report}, of a sign-off run with the verdict {verdict}.",
                 f"Sign-off item {check}/{mode}/{corner}: {text}", ""]
        body = path["lines"]
        while body and not body[-1].strip():
            body.pop()
        excerpts.append((target, "\n".join(lines + body) + "\n"))
        print(f"timing-excerpts: {mode} {check} {corner}: {path['slack']:+.4f} ns at {path['endpoint']}")

    # Write only when every excerpt was found
    args.output_dir.mkdir(parents=True, exist_ok=True)
    for target, text in excerpts:
        target.write_text(text)
        print(f"timing-excerpts: wrote {target}")


if __name__ == "__main__":
    main()
