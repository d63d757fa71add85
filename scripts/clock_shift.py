#!/usr/bin/env python3
"""Clock shift of the base sinks between two top databases."""

import argparse
import sys


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"clock-shift: FAIL {path}:{number} is not 'pin insertion late'")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        sys.exit(f"clock-shift: FAIL {path} holds no clock pins")
    return arrivals


def describe(label, arrivals):
    earliest = min(arrivals, key=arrivals.get)
    latest = max(arrivals, key=arrivals.get)
    return (f"{label:<28} {len(arrivals):6d} pins, {arrivals[earliest]:.3f} to {arrivals[latest]:.3f} ns, "
            f"skew {arrivals[latest] - arrivals[earliest]:.3f} ns, earliest {earliest}, latest {latest}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--target", type=float, required=True, help="skew target through both levels, ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = read_arrivals(args.base)
    changed = read_arrivals(args.changed)
    lost = sorted(set(base) - set(changed))
    if lost:
        sys.exit(f"clock-shift: FAIL {len(lost)} base clock pins missing from the changed database, such as {lost[0]}")
    added = {pin: changed[pin] for pin in changed if pin not in base}
    kept = {pin: changed[pin] for pin in base}
    shifts = sorted(((kept[pin] - base[pin], pin) for pin in base), reverse=True)

    lines = ["Clock arrival through both levels at the slow corner, base against changed database",
             "Insertion is the mean of early and late arrival at each pin, from flat timing.", ""]
    lines.append(describe("base database", base))
    lines.append(describe("changed database, every pin", changed))
    lines.append(describe("changed database, base pins", kept))
    if added:
        lines.append(describe("changed database, added pins", added))
    lines.append("")

    lines.append("Shift of the base pins")
    bins = [(-1e9, 0.0), (0.0, 0.005), (0.005, 0.010), (0.010, 0.020), (0.020, 0.050), (0.050, 0.100), (0.100, 1e9)]
    names = ["earlier", "0 to 5 ps", "5 to 10 ps", "10 to 20 ps", "20 to 50 ps", "50 to 100 ps", "over 100 ps"]
    for name, (low, high) in zip(names, bins):
        count = sum(1 for shift, _ in shifts if low <= shift < high) if name != "earlier" else \
            sum(1 for shift, _ in shifts if shift < 0)
        lines.append(f"  {name:<14} {count:6d}")
    mean = sum(shift for shift, _ in shifts) / len(shifts)
    lines.append(f"  mean {1000 * mean:+.1f} ps, most {1000 * shifts[0][0]:+.1f} ps at {shifts[0][1]}, "
                 f"least {1000 * shifts[-1][0]:+.1f} ps at {shifts[-1][1]}")
    lines.append("")

    lines.append("Most shifted base pins")
    for shift, pin in shifts[:10]:
        lines.append(f"  {1000 * shift:+7.1f} ps  {base[pin]:.3f} -> {kept[pin]:.3f} ns  {pin}")
    lines.append("")
    lines.append("Latest pins of the changed database")
    for pin in sorted(changed, key=changed.get, reverse=True)[:10]:
        shift = f"{1000 * (changed[pin] - base[pin]):+7.1f} ps" if pin in base else "  added   "
        lines.append(f"  {changed[pin]:.3f} ns {shift}  {pin}")
    lines.append("")

    skew = max(changed.values()) - min(changed.values())
    if skew <= args.target:
        verdict = f"PASS skew through both levels {skew:.3f} ns, within the target of {args.target:.3f} ns"
    else:
        verdict = f"MISS skew through both levels {skew:.3f} ns, over the target of {args.target:.3f} ns"
    lines.append(verdict)
    with open(args.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(f"clock-shift: {line}" if line else "clock-shift:" for line in lines[3:8]))
    print(f"clock-shift: most shifted base pin {1000 * shifts[0][0]:+.1f} ps, {shifts[0][1]}")
    print(f"clock-shift: {verdict}")
    return 0 if skew <= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
