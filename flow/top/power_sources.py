import argparse
import math
import re
import sys
import tomllib
from collections import Counter

MARKER = "# Supply bumps for the drop check"
HEADERS = {
    "lattice": f"""{MARKER}: pads of {{size:g}} um at a {{pitch:g}} um pitch on each rail,
# VDD and VSS staggered, each given as the points of the {{layer}} straps under
# its pad. This list is generated from the final DEF by
# flow/top/power_sources.py (make top_power_sources); do not edit it by hand.
""",
    "square": f"""{MARKER}: pads of {{size:g}} um, each rail on its own
# {{pitch:g}} um square grid, offset by half a pitch in x and y from the other,
# {{even_rail}} on the lattice's even rows and columns, each given as the points
# of the {{layer}} straps under its pad. This list is generated from the final
# DEF by flow/top/power_sources.py --pattern square.
""",
}


def read_straps(path, layer):
    """The straps of each supply net on one layer, as (x0, y0, x1, y1) in um."""
    straps = {}
    units = 1000.0
    net = None
    in_special = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net and layer in words:
                found = re.search(
                    rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if not found:
                    continue
                width, x0, y0, x1, y1 = found.groups()
                width = float(width) / units
                x0, y0 = float(x0) / units, float(y0) / units
                x1 = x0 if x1 == "*" else float(x1) / units
                y1 = y0 if y1 == "*" else float(y1) / units
                half = width / 2
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                straps.setdefault(net, []).append(box)
    return straps


def bumps(region, pitch, size, pattern="lattice", even_rail="VDD"):
    """Pad centres on a lattice at half the pitch over the grid. On the lattice
    pattern every point holds a pad, the two rails alternating; on the square
    one the even rail takes the even rows and columns and the other the odd."""
    x0, y0, x1, y1 = region
    odd_rail = "VSS" if even_rail == "VDD" else "VDD"
    step = pitch / 2
    columns = math.floor((x1 - x0 - size) / step) + 1
    rows = math.floor((y1 - y0 - size) / step) + 1
    left = x0 + (x1 - x0 - step * (columns - 1)) / 2
    bottom = y0 + (y1 - y0 - step * (rows - 1)) / 2
    for row in range(rows):
        for column in range(columns):
            if pattern == "square":
                if row % 2 != column % 2:
                    continue
                rail = even_rail if row % 2 == 0 else odd_rail
            else:
                rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield rail, left + step * column, bottom + step * row


# points of the committed list that are gone, and new points
def compare(committed, generated):
    lines = []
    for rail in ("VDD", "VSS"):
        old = Counter((layer, round(x, 3), round(y, 3)) for layer, x, y in committed.get(rail, []))
        new = Counter((layer, round(x, 3), round(y, 3)) for layer, x, y in generated[rail])
        gone, added = sorted((old - new).elements()), sorted((new - old).elements())
        if gone or added:
            line = f"{rail}: {len(gone)} of {sum(old.values())} committed points gone"
            if gone:
                line += f" (first {gone[0][0]} {gone[0][1]:.3f} {gone[0][2]:.3f})"
            line += f", {len(added)} of {sum(new.values())} new"
            if added:
                line += f" (first {added[0][0]} {added[0][1]:.3f} {added[0][2]:.3f})"
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch on each rail, um")
    parser.add_argument("--size", type=float, required=True, help="pad width, um")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pattern", choices=("lattice", "square"), default="lattice",
                        help="lattice: both rails alternating at half the pitch; "
                             "square: each rail on its own grid at the pitch")
    parser.add_argument("--even-rail", choices=("VDD", "VSS"), default="VDD",
                        help="rail on the even rows and columns of the square pattern")
    parser.add_argument("--config", required=True, help="sign-off configuration that holds the committed list")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--update", action="store_true", help="write the list into the configuration")
    action.add_argument("--out", help="write the list here and compare it with the committed one")
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    boxes = [box for rail in ("VDD", "VSS") for box in straps.get(rail, [])]
    if not boxes:
        sys.exit(f"FAIL power sources: no {args.layer} straps of VDD or VSS in {args.def_file}")
    region = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes))
    half = args.size / 2
    points = {"VDD": [], "VSS": []}
    pads = {"VDD": 0, "VSS": 0}
    for rail, x, y in bumps(region, args.pitch, args.size, args.pattern, args.even_rail):
        under = [box for box in straps.get(rail, [])
                 if box[0] < x + half and box[2] > x - half and box[1] <= y - half and box[3] >= y + half]
        if not under:
            sys.exit(f"FAIL power sources: no {args.layer} strap of {rail} under the pad at ({x:.1f}, {y:.1f})")
        pads[rail] += 1
        for box in under:
            centre = (max(box[0], x - half) + min(box[2], x + half)) / 2
            for offset in (-0.375, -0.125, 0.125, 0.375):
                points[rail].append((centre, y + offset * args.size))

    block = HEADERS[args.pattern].format(size=args.size, pitch=args.pitch, layer=args.layer,
                                         even_rail=args.even_rail)
    block += "[power.sources]\n"
    for rail in ("VDD", "VSS"):
        entries = ",\n".join(f'  ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[rail])
        block += f"{rail} = [\n{entries},\n]\n"
    summary = (f"{pads['VDD']} VDD and {pads['VSS']} VSS pads, "
               f"{len(points['VDD'])} and {len(points['VSS'])} points on {args.layer}")

    with open(args.config) as file:
        text = file.read()
    if args.update:
        if MARKER in text:
            text = text[:text.index(MARKER)]
        text = (text.rstrip("\n") + "\n\n" if text.strip() else "") + block
        with open(args.config, "w") as file:
            file.write(text)
        print(f"{args.config}: {summary}")
        return 0

    # The list is compared by its points, read back as written, so that a
    # change of the comment alone does not count.
    with open(args.out, "w") as file:
        file.write(block)
    generated = tomllib.loads(block)["power"]["sources"]
    committed = tomllib.loads(text).get("power", {}).get("sources", {})
    faults = compare(committed, generated)
    if faults:
        print(f"FAIL power sources: {args.config} is stale against {args.def_file}, "
              f"run make top_power_sources; " + "; ".join(faults))
        return 1
    print(f"PASS power sources: {args.config} equals the list from {args.def_file}, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
