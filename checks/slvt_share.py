#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import INSTANCE, KEYWORDS

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise SystemExit(f"{path} has no components")
        return re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M)
    return [name for name in INSTANCE.findall(text) if name not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("design", help="DEF or netlist of the level")
    args = parser.parse_args()

    counts = Counter()
    physical = macros = 0
    for master in masters(args.design):
        kit = KIT_CELL.match(master)
        if PHYSICAL.match(master):
            physical += 1
        elif kit:
            counts[FLAVOURS[kit.group(1)]] += 1
        else:
            macros += 1
    total = sum(counts.values())
    share = 100 * counts["SLVT"] / total if total else 100.0
    flavours = ", ".join(f"{counts[name]} {name}" for name in ("RVT", "LVT", "SLVT", "SRAM") if counts[name])
    print(f"{args.level}: {total} cells ({flavours}), besides {macros} macros and {physical} taps and fillers")
    ok = total > 0 and share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} SLVT share of {args.level}: {share:.1f}% of {total} cells, at most {args.limit:g}%")
    print(f"SLVT share: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
