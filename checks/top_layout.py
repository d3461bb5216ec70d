#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from layout_check import ORIENTATIONS, Report, read_def, read_lefs

OUTWARD = {"west": (-1, 0), "south": (0, -1), "east": (1, 0), "north": (0, 1)}


# the edge that all signal pins of a macro touch, or None
def read_pin_edges(paths, wanted):
    edges = {}
    for path in paths:
        macro = pin = None
        size = None
        use = "SIGNAL"
        found = Counter()
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in wanted else None
                    found = Counter()
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == pin):
                    pin = None
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "RECT" and pin and use == "SIGNAL":
                    x0, y0, x1, y1 = map(float, words[1:5])
                    gaps = {"west": x0, "south": y0, "east": size[0] - x1, "north": size[1] - y1}
                    found[min(gaps, key=gaps.get)] += 1
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    edges[macro] = next(iter(found)) if len(found) == 1 else None
                    macro = None
    return edges


def placed_edge(edge, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    x, y = OUTWARD[edge]
    turned = (a * x + b * y, c * x + d * y)
    return next(name for name, vector in OUTWARD.items() if vector == turned)


def placed_box(location, size):
    x, y, orientation, _ = location
    a, b, c, d = ORIENTATIONS[orientation]
    width = abs(a * size[0] + b * size[1])
    height = abs(c * size[0] + d * size[1])
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--die-margin", type=float, default=0.1)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--channel", type=float, required=True, help="widest channel in um")
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--broadcast", type=int, default=32, help="nets with more loads are left out")
    args = parser.parse_args()

    sizes = read_lefs(args.lef)
    pin_edges = read_pin_edges(args.lef, set(args.srams))
    design = read_def(args.def_file)
    components = design["components"]
    nets = design["nets"]
    rows = sorted({row[1] for row in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(rows, rows[1:]))
    report = Report()

    # outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    wanted = args.die[0] / args.die[1]
    ok = (abs(width / args.die[0] - 1) <= args.die_margin and abs(height / args.die[1] - 1) <= args.die_margin
          and abs(width / height / wanted - 1) <= args.die_margin)
    report.item("die", ok, f"{width:.3f} x {height:.3f} um, {width / height:.2f}:1, "
                f"about {args.die[0]:g} x {args.die[1]:g} um ({wanted:.2f}:1) within {100 * args.die_margin:g}%")

    # tile row and its channels
    tiles = sorted((placed_box(location, sizes[master]), name)
                   for name, (master, location) in components.items() if master == args.tile and location)
    channels = [(left[0][2], right[0][0]) for left, right in zip(tiles, tiles[1:])]
    widths = [right - left for left, right in channels]
    faults = []
    if len(tiles) != args.tiles:
        faults.append(f"{len(tiles)} tiles placed, {args.tiles} expected")
    if len({box[1] for box, _ in tiles}) > 1:
        faults.append("tiles not in one row")
    faults += [f"channel {k} is {value:.3f} um" for k, value in enumerate(widths) if not 0 < value <= args.channel]
    report.item("channels", tiles and not faults,
                f"{len(channels)} channels of {min(widths):.3f} to {max(widths):.3f} um, at most {args.channel:g}"
                if not faults else "; ".join(faults))

    # SRAM pins face the cells wired to them
    members = {}
    for net, pins in nets.items():
        for component, pin in pins:
            members.setdefault(component, []).append(net)
    wrong, count = [], 0
    for name, (master, location) in sorted(components.items()):
        if master not in args.srams:
            continue
        count += 1
        if pin_edges.get(master) is None:
            wrong.append(f"{master} has no single pin edge")
            continue
        edge = placed_edge(pin_edges[master], location[2])
        box = placed_box(location, sizes[master])
        line = {"west": box[0], "south": box[1], "east": box[2], "north": box[3]}[edge]
        axis, sign = (0, OUTWARD[edge][0]) if edge in ("west", "east") else (1, OUTWARD[edge][1])
        cells = set()
        for net in members.get(name, []):
            loads = {component for component, _ in nets[net] if component not in ("PIN", name)}
            if len(loads) <= args.broadcast:
                cells |= loads
        beyond = sum(1 for cell in cells if sign * (components[cell][1][axis] - line) > 0)
        if not cells or beyond <= len(cells) / 2:
            wrong.append(f"{name} ({location[2]}) has its pins on the {edge} edge, "
                         f"but only {beyond} of {len(cells)} cells wired to them lie beyond it")
    report.item("macro orientation", count and not wrong,
                f"{count} SRAMs face their pins to most of the cells wired to them" if not wrong
                else "; ".join(wrong[:5]))

    # pass-through registers at their sites, inside their channels
    tile_y = (tiles[0][0][1], tiles[0][0][3]) if tiles else (0, 0)
    placed = {name.replace("\\", ""): (master, location) for name, (master, location) in components.items()
              if re.search(r"stage[12]_q\\?\[", name)}
    listed, moved = set(), []
    with open(args.sites) as lines:
        next(lines)
        for line in lines:
            name, stage, _, x, y, _ = line.split("\t")
            listed.add(name)
            x, y = float(x), float(y)
            channel = next((k for k, (left, right) in enumerate(channels) if left <= x < right), None)
            master, location = placed.get(name, (None, None))
            if location is None:
                moved.append(f"{name} missing or unplaced")
                continue
            box = placed_box(location, sizes[master])
            if abs(location[0] - x) > row_height or abs(location[1] - y) > row_height:
                moved.append(f"{name} at ({location[0]:.3f}, {location[1]:.3f}), site ({x:.3f}, {y:.3f})")
            elif channel is None:
                moved.append(f"{name} has its site outside the channels")
            elif not (channels[channel][0] <= box[0] and box[2] <= channels[channel][1]
                      and tile_y[0] <= box[1] and box[3] <= tile_y[1]):
                moved.append(f"{name} leaves channel {channel}")
    unlisted = sorted(set(placed) - listed)
    if unlisted:
        moved.append(f"{len(unlisted)} stage registers without a site, such as {unlisted[0]}")
    stages = Counter(re.search(r"stage([12])_q", name).group(1) for name in listed)
    report.item("pass-through sites", listed and not moved,
                f"{stages['1']} stage 1 and {stages['2']} stage 2 registers within one row of their sites, "
                f"inside their channels" if not moved else "; ".join(moved[:5]))

    ok = report.failed == 0
    print(f"top layout: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
