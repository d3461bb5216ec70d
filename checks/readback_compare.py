#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict


def read(path):
    with open(path) as handle:
        return {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


def value(text):
    return None if text == "-" else float(text)


SPREAD = re.compile(r"^# Port delays take in the clock arrival at (\S+), ([-\d.]+) to ([-\d.]+) ps\.$")


def spreads(path):
    """The clock spreads that the head of a view's SDC states: pin, early and late arrival."""
    found = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# Port delays take in"):
                match = SPREAD.match(line.rstrip("\n"))
                if not match:
                    raise SystemExit(f"read-back: unparsed line in {path}: {line.strip()}")
                found.append((match.group(1), float(match.group(2)), float(match.group(3))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="port slacks of the block's own netlist and parasitics")
    parser.add_argument("--view", required=True, help="port slacks of the parent around the timing model")
    parser.add_argument("--label", required=True)
    parser.add_argument("--optimism", type=float, required=True, help="ps by which the view may exceed flat slack")
    parser.add_argument("--view-sdc", required=True,
                        help="the view's SDC, whose head states the clock spread that its port delays take in")
    args = parser.parse_args()

    flat, view = read(args.flat), read(args.view)
    lines = []
    stated = spreads(args.view_sdc)
    if not stated:
        print(f"FAIL {args.label}: {args.view_sdc} states no clock spread")
        print(f"read-back {args.label}: FAIL, no allowance")
        sys.exit(1)
    pin, early, late = max(stated, key=lambda item: item[2] - item[1])
    args.pessimism = late - early + args.optimism
    print(f"allowance {args.label}: the view may fall short by {args.pessimism:.1f} ps, the clock spread "
          f"of {late - early:.1f} ps at {pin} that its SDC states, plus {args.optimism:g} ps")
    for name in sorted(set(flat) ^ set(view)):
        lines.append(f"FAIL {args.label} {name}: a port of the {'block' if name in flat else 'view'} alone")

    # ports grouped by bus, each group judged by its largest difference
    groups = defaultdict(list)
    for name in sorted(set(flat) & set(view)):
        groups[re.sub(r"\[\d+\]$", "", name)].append(name)
    for group, names in sorted(groups.items()):
        faults = []
        worst = {}
        largest = (0.0, None, None)
        for name in names:
            for check in ("setup", "hold"):
                before, after = value(flat[name][f"{check}_ps"]), value(view[name][f"{check}_ps"])
                if (before is None) != (after is None):
                    faults.append((0.0, f"{name} {check} timed in the {'view' if before is None else 'block'} alone"))
                    continue
                if before is None:
                    continue
                low = worst.get(check, (before, after))
                worst[check] = (min(low[0], before), min(low[1], after))
                difference = after - before
                if largest[1] is None or abs(difference) > abs(largest[0]):
                    largest = (difference, name, check)
                if difference > args.optimism or difference < -args.pessimism:
                    faults.append((-abs(difference), f"{name} {check} {difference:+.1f} ps in the view"))
        figures = "; ".join(f"{check} {block:.1f} block, {model:.1f} view" for check, (block, model) in
                            sorted(worst.items(), key=lambda item: item[0] != "setup"))
        if not worst:
            figures = "no path in either"
        elif largest[1]:
            figures += f"; largest difference {largest[0]:+.1f} ps ({largest[1]} {largest[2]})"
        if faults:
            faults.sort()
            lines.append(f"FAIL {args.label} {group}: {len(faults)} of {len(names)} ports differ, "
                         f"such as {', '.join(text for _, text in faults[:3])}")
        else:
            lines.append(f"PASS {args.label} {group}: {len(names)} port{'s' if len(names) > 1 else ''}; {figures}")

    failed = sum(line.startswith("FAIL") for line in lines)
    print("\n".join(lines))
    print(f"read-back {args.label}: {'FAIL, ' + str(failed) + ' groups' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
