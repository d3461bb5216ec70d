#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from layout_check import ORIENTATIONS, Report, layer_number, pin_box, pin_side, read_def, read_lefs, statements

OUTWARD = {"west": (-1, 0), "south": (0, -1), "east": (1, 0), "north": (0, 1)}
# words of a routing statement that are neither points nor vias, with the
# number of names that follow them
ROUTE_WORDS = {"RECT": 0, "MASK": 0, "TAPER": 0, "TAPERRULE": 1, "STYLE": 0, "VIRTUAL": 0, "SHAPE": 1}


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


# pin directions of every macro, and the metal layers of every via
def read_pins_and_vias(paths):
    directions, vias = {}, {}
    for path in paths:
        macro = pin = via = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "VIA" and len(words) > 1 and macro is None:
                    via = words[1]
                    vias[via] = set()
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "LAYER" and via and re.fullmatch(r"M\d+", words[1]):
                    vias[via].add(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == via:
                        via = None
    return directions, vias


def read_def_vias(text):
    vias = {}
    for words in statements(text, "VIAS"):
        layers = set()
        for i, word in enumerate(words):
            if word == "LAYERS":
                layers |= {words[i + 1], words[i + 3]}
            elif word == "RECT":
                layers.add(words[i + 1])
        vias[words[1]] = {layer for layer in layers if re.fullmatch(r"M\d+", layer)}
    return vias


# metal layers of each net's wires and vias, and via names that nothing defines
def wire_layers(words, vias):
    layers, unknown = set(), set()
    i = 0
    while i < len(words):
        if words[i] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            i += 1
            continue
        layers.add(words[i + 1])
        i += 2
        while i < len(words) and words[i] != "NEW":
            word = words[i]
            if word == "+" and i + 1 < len(words) and words[i + 1] in ROUTE_WORDS:
                pass
            elif word == "+":
                break
            elif word in ROUTE_WORDS:
                i += ROUTE_WORDS[word]
            elif word in vias:
                layers |= vias[word]
            elif word not in ("(", ")", "*") and not re.fullmatch(r"-?\d+", word):
                unknown.add(word)
            i += 1
    return layers, unknown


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


def bus_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sites", help="pass-through register sites; left out on a floorplan")
    parser.add_argument("--chains", help="the top's scan chains; left out before stitching")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--die-margin", type=float, default=0.1)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--channel", type=float, required=True, help="widest channel in um")
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--broadcast", type=int, default=32, help="nets with more loads are left out")
    parser.add_argument("--pin-room", type=float, default=10.0, help="open core in um before a macro's pins")
    parser.add_argument("--middle", type=float, required=True, help="width in um of the south edge's middle")
    parser.add_argument("--top-signal-layer", required=True)
    parser.add_argument("--clock", required=True, help="clock of every scan chain not named by --chain-clock")
    parser.add_argument("--chain-clock", nargs="*", default=[], metavar="CHAIN:CLOCK")
    args = parser.parse_args()

    sizes = read_lefs(args.lef)
    pin_edges = read_pin_edges(args.lef, set(args.srams))
    directions, vias = read_pins_and_vias(args.lef)
    design = read_def(args.def_file)
    with open(args.def_file) as handle:
        text = handle.read()
    vias.update(read_def_vias(text))
    components = design["components"]
    nets = design["nets"]
    rows = sorted({row[1] for row in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(rows, rows[1:]))
    report = Report()
    left_out = []

    def leave_out(name, reason):
        print(f"NOTE {name}: left out, {reason}")
        left_out.append(name)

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

    # SRAM pins face the cells wired to them. On a floorplan these cells are
    # not placed yet, so each pin edge must face open core there instead.
    members = {}
    for net, pins in nets.items():
        for component, pin in pins:
            members.setdefault(component, []).append(net)
    blocks = set(args.srams) | {args.tile}
    obstacles = [placed_box(location, sizes[master]) for master, location in components.values()
                 if master in blocks and location]

    def room(box, edge):
        low, high, across = {"west": (0, 2, 1), "east": (0, 2, 1), "south": (1, 3, 0), "north": (1, 3, 0)}[edge]
        overlapping = [other for other in obstacles
                       if other[across] < box[across + 2] and other[across + 2] > box[across]]
        if edge in ("west", "south"):
            limit = max([design["die"][low]] + [other[high] for other in overlapping if other[high] <= box[low]])
            return box[low] - limit
        limit = min([design["die"][high]] + [other[low] for other in overlapping if other[low] >= box[high]])
        return limit - box[high]

    wrong, count, by_cells, by_room = [], 0, 0, []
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
                cells |= {cell for cell in loads if components[cell][1] and components[cell][0] not in blocks}
        if cells:
            by_cells += 1
            beyond = sum(1 for cell in cells if sign * (components[cell][1][axis] - line) > 0)
            if beyond <= len(cells) / 2:
                wrong.append(f"{name} ({location[2]}) has its pins on the {edge} edge, "
                             f"but only {beyond} of {len(cells)} cells wired to them lie beyond it")
        else:
            by_room.append(room(box, edge))
            if by_room[-1] < args.pin_room:
                wrong.append(f"{name} ({location[2]}) has its pins on the {edge} edge, "
                             f"{by_room[-1]:.3f} um from the die edge or a macro")
    detail = []
    if by_cells:
        detail.append(f"{by_cells} SRAMs face their pins to most of the cells wired to them")
    if by_room:
        detail.append(f"{len(by_room)} SRAMs, with none of those cells placed yet, face their pins to "
                      f"{min(by_room):.3f} um or more of open core")
    report.item("macro orientation", count and not wrong, "; ".join(wrong[:5] if wrong else detail))

    # pass-through registers at their sites, inside their channels. A channel
    # runs from the tiles' south edge up to the tiles' north edge, or to the
    # row above the highest pass-through pin where the pins reach higher (the
    # 3.0 tiles are lower than 2.0's, whose pin places the top keeps).
    tile_y = (tiles[0][0][1], tiles[0][0][3]) if tiles else (0, 0)
    pass_tops = [box[4] for name, pin in design["pins"].items()
                 if name.startswith(("tx_in_", "tx_out_")) and "location" in pin for box in pin_box(pin)]
    if tiles and pass_tops and max(pass_tops) > tile_y[1]:
        # the first row boundary above the highest pin, and the row above it
        boundary = min((y for y in rows if y >= max(pass_tops)), default=max(pass_tops))
        tile_y = (tile_y[0], boundary + row_height)
    if args.sites is None:
        leave_out("pass-through sites", "the registers have no sites before the pass-through stage")
    else:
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

    # Pin sides by the pin map. A symbol bit or tile chain belongs to the tile
    # of its subcarrier, found by the index in the tile's instance name.
    tile_chains = sum(1 for pin in directions.get(args.tile, {}) if pin.startswith("scan_in["))
    columns = {}
    for box, name in tiles:
        index = re.search(r"\[(\d+)\\?\]", name)
        if index:
            columns[int(index.group(1))] = (box[0], box[2], name)
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    bus_widths = Counter()
    for name in signal_pins:
        bus, bit = bus_bit(name)
        if bit is not None:
            bus_widths[bus] = max(bus_widths[bus], bit + 1)
    west_memories = [placed_box(location, sizes[master]) for master, location in components.values()
                     if master in args.srams and tiles and location[0] < tiles[0][0][0]]
    memory_top = max((box[3] for box in west_memories), default=y0)
    middle = (x0 + x1) / 2

    def rule(name):
        bus, bit = bus_bit(name)
        if name.startswith("tx_in_"):
            return "west", None, "pass-through in"
        if name.startswith("tx_out_"):
            return "east", None, "pass-through out"
        if name.startswith("s_axi_"):
            return "west", ("above", memory_top), "register port"
        if bus in ("scan_in", "scan_out") and bit is not None and bit < tile_chains * args.tiles:
            return "south", ("column", bit // tile_chains), "tile chain"
        if name in ("clk", "rst_n", "scan_en") or bus in ("scan_in", "scan_out"):
            return "south", ("middle", middle), "middle"
        if re.match(r"sym_(in|out)_", bus) and bit is not None and bus_widths[bus] % args.tiles == 0:
            edge = "south" if bus.startswith("sym_in_") else "north"
            return edge, ("column", bit // (bus_widths[bus] // args.tiles)), "symbol"
        return None, None, None

    wrong, groups = [], Counter()
    for name, pin in sorted(signal_pins.items()):
        edge, place, group = rule(name)
        if edge is None:
            wrong.append(f"{name} has no place in the pin map")
            continue
        if "location" not in pin:
            wrong.append(f"{name} unplaced")
            continue
        groups[group] += 1
        for box in pin_box(pin):
            side = pin_side(box, design["die"])
            centre = (box[1] + box[3]) / 2
            if side != edge:
                wrong.append(f"{name} on the {side} edge, not {edge}")
            elif place and place[0] == "above" and box[2] < place[1]:
                wrong.append(f"{name} at y {box[2]:.3f} um, below the memories' top at {place[1]:.3f}")
            elif place and place[0] == "middle" and abs(centre - middle) > args.middle / 2:
                wrong.append(f"{name} at x {centre:.3f} um, outside the middle {args.middle:g} um")
            elif place and place[0] == "column":
                span = columns.get(place[1])
                if span is None:
                    wrong.append(f"{name} belongs to tile {place[1]}, which is not placed")
                elif not span[0] <= centre <= span[1]:
                    wrong.append(f"{name} at x {centre:.3f} um, outside tile {place[1]} "
                                 f"({span[0]:.3f} to {span[1]:.3f})")
    report.item("pin sides", signal_pins and not wrong,
                f"{len(signal_pins)} signal pins: {groups['pass-through in']} pass-through in on the west and "
                f"{groups['pass-through out']} out on the east, {groups['symbol']} symbol and "
                f"{groups['tile chain']} tile chain pins under or above their tiles, {groups['register port']} "
                f"register port pins on the west above {memory_top:.3f} um, {groups['middle']} in the south "
                f"middle {args.middle:g} um" if not wrong else "; ".join(wrong[:8]))

    # signal layers: pins and wires up to the top signal layer, and above it
    # only the supply nets
    top = layer_number(args.top_signal_layer)
    wrong, used, unknown = [], set(), set()
    for name, pin in sorted(signal_pins.items()):
        for layer, *_ in pin_box(pin) if "location" in pin else []:
            used.add(layer)
            if layer_number(layer) > top:
                wrong.append(f"pin {name} on {layer}")
    routed = 0
    for words in statements(text, "NETS"):
        layers, names = wire_layers(words, vias)
        routed += bool(layers)
        used |= layers
        unknown |= names
        high = sorted(layer for layer in layers if layer_number(layer) > top)
        if high:
            wrong.append(f"net {words[1]} on {' '.join(high)}")
    supply = set()
    for words in statements(text, "SPECIALNETS"):
        layers, names = wire_layers(words, vias)
        unknown |= names
        is_supply = any(words[i + 1] in ("POWER", "GROUND") for i, word in enumerate(words[:-1]) if word == "USE")
        if is_supply:
            supply |= layers
        elif any(layer_number(layer) > top for layer in layers):
            wrong.append(f"special net {words[1]} on {' '.join(sorted(layers))}")
    if unknown:
        wrong.append(f"vias of unknown layers: {' '.join(sorted(unknown)[:5])}")
    detail = (f"pins and {routed} routed nets on {' '.join(sorted(used, key=layer_number))}, "
              f"up to {args.top_signal_layer}; supply on {' '.join(sorted(supply, key=layer_number))}")
    if not routed:
        detail = (f"pins on {' '.join(sorted(used, key=layer_number))}, up to {args.top_signal_layer}; "
                  f"no signal wires yet; supply on {' '.join(sorted(supply, key=layer_number))}")
    report.item("signal layers", used and not wrong, detail if not wrong else "; ".join(wrong[:8]))

    # one clock per scan chain: the top's chains by their flops, the tiles'
    # chains by the clock pin of their tile
    net_of = {member: net for net, pins in nets.items() for member in pins}

    def clock_root(member):
        for _ in range(200):
            net = net_of.get(member)
            if net is None:
                return None
            driver = None
            for component, pin in nets[net]:
                if component == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        return pin
                elif directions.get(components[component][0], {}).get(pin) == "OUTPUT":
                    driver = component
            if driver is None:
                return None
            inputs = [pin for pin, direction in directions[components[driver][0]].items() if direction == "INPUT"]
            through = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if through is None:
                return f"{driver} ({components[driver][0]})"
            member = (driver, through)
        return None

    if args.chains is None:
        leave_out("scan chain clocks", "the chains are stitched after global placement")
    else:
        expected = dict(rule.split(":") for rule in args.chain_clock)
        chains = {}
        with open(args.chains) as lines:
            for line in lines:
                port, flop = line.split()
                chains.setdefault(bus_bit(port)[1], []).append(flop)
        wrong = [] if tile_chains else [f"the abstract of {args.tile} has no scan_in pins"]
        own = {bit for bus, bit in map(bus_bit, signal_pins) if bus == "scan_in" and bit >= tile_chains * args.tiles}
        if set(chains) != own:
            wrong.append(f"the chain file lists chains {' '.join(map(str, sorted(chains)))}, "
                         f"the top's own are {' '.join(map(str, sorted(own)))}")
        for chain, flops in sorted(chains.items()):
            clock = expected.get(str(chain), args.clock)
            roots = Counter(clock_root((flop, "CLK")) if flop in components else "a missing flop" for flop in flops)
            if set(roots) != {clock}:
                found = ", ".join(f"{number} on {root}" for root, number in roots.most_common())
                wrong.append(f"chain {chain} should run on {clock}: {found}")
        if len(columns) != args.tiles:
            wrong.append(f"{len(columns)} tiles with an index in their name, {args.tiles} expected")
        for index, (_, _, name) in sorted(columns.items()):
            root = clock_root((name, "clk"))
            clock = {expected.get(str(index * tile_chains + c), args.clock) for c in range(tile_chains)}
            if {root} != clock:
                wrong.append(f"chains {index * tile_chains} to {index * tile_chains + tile_chains - 1} "
                             f"in tile {index} run on {root}, not {' '.join(sorted(clock))}")
        clocks = Counter(expected.get(str(chain), args.clock) for chain in chains)
        report.item("scan chain clocks", chains and not wrong,
                    f"{len(chains)} chains of the top ({', '.join(f'{n} on {c}' for c, n in clocks.items())}) and "
                    f"{len(columns) * tile_chains} in the tiles, each with every flop on one clock"
                    if not wrong else "; ".join(wrong[:5]))

    ok = report.failed == 0
    summary = f"{report.passed + report.failed} items checked"
    if left_out:
        summary += f", {len(left_out)} left out ({', '.join(left_out)})"
    print(f"top layout: {'PASS' if ok else 'FAIL'}, {summary}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
