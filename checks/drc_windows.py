import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0


def die_size(def_file):
    text = Path(def_file).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(float, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return (x1 - x0) / units, (y1 - y0) / units


# A window's layout holds the shapes near it whole, so the same window drawn
# in two runs reads the same, and it is known by its shapes' extent per layer.
def windows(folder):
    found = set()
    for path in sorted((folder / "drc").glob("window*.gds")):
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        key = tuple(sorted((str(layout.get_info(layer)), str(top.bbox_per_layer(layer)))
                           for layer in layout.layer_indexes() if not top.bbox_per_layer(layer).empty()))
        if not key:
            sys.exit(f"FAIL drc windows: {path} is empty")
        found.add(key)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", required=True, help="final DEF, for the die's window count")
    parser.add_argument("--gds", required=True, help="the GDS that every run must have read")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    digest = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest()
    print(f"gds {args.gds} sha256 {digest}")

    width, height = die_size(args.die)
    total = math.ceil(width / WINDOW_UM) * math.ceil(height / WINDOW_UM)
    union = set()
    failed = False
    print(f"{'run':<40} {'seed':>4} {'windows':>8} {'markers':>8} {'stock':>8}  verdict")
    for name in args.folders:
        folder = Path(name)
        report = folder / "report.json"
        if not report.is_file():
            sys.exit(f"FAIL drc windows: {report} is missing")
        data = json.loads(report.read_text())
        read = data.get("inputs", {}).get(args.gds)
        if read != digest:
            sys.exit(f"FAIL drc windows: {folder} read {args.gds} with sha256 {read}, not {digest}")
        check = data["checks"].get("drc")
        if not check or "drc_violations" not in check.get("figures", {}):
            sys.exit(f"FAIL drc windows: {report} has no drc check with figures")
        covered = windows(folder)
        if not covered:
            sys.exit(f"FAIL drc windows: no window layouts in {folder / 'drc'}")
        stated = [int(match.group(1)) for note in check.get("notes", [])
                  for match in [re.search(r"ran on (\d+) of", note)] if match]
        if stated and stated[0] != len(covered):
            sys.exit(f"FAIL drc windows: {folder} states {stated[0]} windows, {len(covered)} found")
        seed = re.search(r"_seed(\d+)$", folder.name)
        union |= covered
        figures = check["figures"]
        failed |= check["status"] != "pass"
        print(f"{folder.name:<40} {seed.group(1) if seed else 0:>4} {len(covered):>8} "
              f"{figures['drc_violations']['value']:>8} {figures['drc_stock_markers']['value']:>8}  {check['status']}")
    print(f"union: {len(union)} of the die's {total} windows ({100.0 * len(union) / total:.1f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
