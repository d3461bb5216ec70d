#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import shlex
import sys
import tomllib
from collections import defaultdict

BUFFERS = re.compile(r"^(BUF|INV|HB)")
FLOPS = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOPS = re.compile(r"^SDFH")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The slice plan's registers and its rule (flow/tile/slice_plan.tcl), which
# the check computes again from the floorplan instead of reading back where
# the registers ended up.
LANE_REGISTERS = re.compile(r"^(own_q|lo_q|hi_q|out_data_q)(?:_reg)?\[(\d+)\]")
COEF_REGISTERS = re.compile(r"^coef_q(?:_reg)?\[(\d+)\](?:\[(\d+)\])?")
COEFFICIENTS = 8
COEF_BITS = 12
SLICE_FLOP = "SDFHx1_ASAP7_75t_R"
BAND_ORDER = [0, 2, 1, 3, 4, 6, 5, 7]

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as lines:
            for line in lines:
                words = shlex.split(line)
                if words and words[0] == "export":
                    name, value = words[1].split("=", 1)
                    settings[name] = value
    return settings


def read_lefs(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"scale": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["scale"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]
    design["rows"] = [(int(x) / scale, int(y) / scale, site, int(count), int(step) / scale)
                      for site, x, y, count, step in
                      re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]

    design["components"] = {}
    for words in statements(text, "COMPONENTS"):
        placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        location = None
        if placed:
            i = placed[0]
            location = (int(words[i + 2]) / scale, int(words[i + 3]) / scale, words[i + 5], words[i])
        design["components"][words[1]] = (words[2], location)

    design["pins"] = {}
    for words in statements(text, "PINS"):
        pin = {"use": "SIGNAL", "layers": []}
        for i, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[i + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].append((words[i + 1], [int(words[j]) / scale for j in (i + 3, i + 4, i + 7, i + 8)]))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[i + 2]) / scale, int(words[i + 3]) / scale, words[i + 5])
        design["pins"][words[1]] = pin

    design["nets"] = {}
    design["wire_layers"] = set()
    for words in statements(text, "NETS"):
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][words[1]] = [(comp, pin) for comp, pin in members if not re.fullmatch(r"-?\d+|\*", pin)]
        design["wire_layers"] |= {words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")}
    design["supply_layers"] = set()
    for words in statements(text, "SPECIALNETS"):
        design["supply_layers"] |= {words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")}
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def pin_box(pin):
    x, y, orientation = pin["location"]
    a, b, c, d = ORIENTATIONS[orientation]
    boxes = []
    for layer, (x0, y0, x1, y1) in pin["layers"]:
        xs = [x + a * px + b * py for px, py in ((x0, y0), (x1, y1))]
        ys = [y + c * px + d * py for px, py in ((x0, y0), (x1, y1))]
        boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def pin_side(box, die):
    _, x0, y0, x1, y1 = box
    gaps = {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] < 0.001 else "inside"


def tcl_round(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# gives the slot (x, y) of a register, by its name and bit, as the plan does
def slice_plan(core, site_width, row_height, flop_width, taps):
    x0, y0, x1, y1 = core
    row_count = tcl_round((y1 - y0) / row_height)
    slot_sites = min(30, int((x1 - x0) / 27 / site_width))
    slot_pitch = slot_sites * site_width
    coef_x0 = x0 + tcl_round(((x1 - x0) / 2 - slot_pitch) / site_width) * site_width
    coef_x1 = coef_x0 + 2 * slot_pitch
    lane_width = 12 * slot_pitch
    stagger = 1 if slot_sites < flop_width / site_width + 2 else 0
    lane_x0 = [x0 + tcl_round((coef_x0 - x0 - lane_width) / 2 / site_width) * site_width,
               coef_x1 + tcl_round((x1 - coef_x1 - lane_width) / 2 / site_width) * site_width]

    # each lane moves by the fewest sites that leave every tap between two slots
    def lane_clear(left):
        return not any(slot_x < tap_right - 0.001 and slot_x + flop_width > tap_left + 0.001
                       for slot_x in (left + slot * slot_pitch for slot in range(12))
                       for tap_left, tap_right in taps)

    for lane in (0, 1):
        base = lane_x0[lane]
        for step in range(2 * slot_sites + 1):
            trial = base + (-1 if step % 2 else 1) * ((step + 1) // 2) * site_width
            if lane_clear(trial):
                lane_x0[lane] = trial
                break
    own_rows = [4, 6]
    out_rows = [row_count - 7, row_count - 5]
    array_row0 = 12
    band_rows = (int(0.7 * row_count) - array_row0) // 8

    def slot(register, bit):
        if register == "coef_q":
            index, bit = divmod(bit, COEF_BITS)
            band = BAND_ORDER.index(index)
            row = array_row0 + band * band_rows + (band_rows - 11) // 2 + 2 * (bit % 6)
            return coef_x0 + bit // 6 * slot_pitch, y0 + row * row_height
        lane, polarization, position = bit // 24, bit % 24 // 12, bit % 12
        if register == "own_q":
            row = own_rows[polarization]
        elif register == "out_data_q":
            row = out_rows[polarization]
        else:
            row = array_row0 + (2 * ((2 if register == "hi_q" else 0) + polarization) + 1) * band_rows
        return lane_x0[lane] + position * slot_pitch, y0 + (row + stagger * (position % 2)) * row_height

    return slot


def scripted_register(name):
    name = name.replace("\\", "")
    match = LANE_REGISTERS.match(name)
    if match:
        return match.group(1), int(match.group(2))
    match = COEF_REGISTERS.match(name)
    if match:
        index, bit = int(match.group(1)), match.group(2)
        return "coef_q", index if bit is None else index * COEF_BITS + int(bit)
    return None


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--side", nargs="+", required=True, help="PATTERN:EDGE, first match wins")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--tap-distance", type=float, required=True)
    parser.add_argument("--utilization-margin", type=float, default=3.0)
    parser.add_argument("--aspect-margin", type=float, default=0.1)
    parser.add_argument("--spares", default="", help="instance names of spare flops, kept off the chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    sizes = read_lefs(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    nets = design["nets"]
    report = Report()

    # core from the rows
    rows = design["rows"]
    row_height = sizes[rows[0][2]][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[3] * r[4] for r in rows), max(r[1] for r in rows) + row_height)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # size
    # Spare cells are a reserve for metal-only changes, set into free sites
    # after the core was sized, so the target holds the design's own cells.
    cell_area = sum(sizes[master][0] * sizes[master][1]
                    for master, _ in components.values() if not PHYSICAL.match(master))
    spare_cells = [master for name, (master, _) in components.items()
                   if args.spares and fnmatch.fnmatchcase(name, args.spares) and not PHYSICAL.match(master)]
    spare_area = sum(sizes[master][0] * sizes[master][1] for master in spare_cells)
    core_area = core_width * core_height
    utilization = 100 * (cell_area - spare_area) / core_area
    target = float(settings["CORE_UTILIZATION"])
    detail = f"{utilization:.1f}% of the core, target {target:g}%"
    if spare_cells:
        detail += (f", besides {len(spare_cells)} spare cells of {spare_area:.1f} um2 "
                   f"({100 * cell_area / core_area:.1f}% with them)")
    report.item("utilization", abs(utilization - target) <= args.utilization_margin, detail)
    aspect = core_height / core_width
    target = float(settings["CORE_ASPECT_RATIO"])
    report.item("aspect", abs(aspect - target) <= args.aspect_margin * target,
                f"1:{aspect:.2f} ({core_width:.3f} x {core_height:.3f} um core), target 1:{target:g}")
    die_width = design["die"][2] - design["die"][0]
    limit = float(settings.get("DIE_MAX_WIDTH", die_width))
    report.item("die width", die_width <= limit, f"{die_width:.3f} um, at most {limit:g}")

    # pins
    rules = [rule.rsplit(":", 1) for rule in args.side]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if "location" not in pin:
            wrong.append(f"{name} unplaced")
            continue
        for box in pin_box(pin):
            if box[0] != settings["PIN_LAYER"]:
                wrong.append(f"{name} on {box[0]}")
            if pin["use"] == "SIGNAL":
                edge = next(edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern))
                side = pin_side(box, design["die"])
                if side != edge:
                    wrong.append(f"{name} on the {side} edge, not {edge}")
    report.item("pins", not wrong and design["pins"],
                f"{len(design['pins'])} pins on {settings['PIN_LAYER']} by edge" if not wrong else "; ".join(wrong[:10]))

    # layers
    top = layer_number(routing["top_layer"])
    top_supply = layer_number(routing["top_supply_layer"])
    used = sorted(design["wire_layers"] | {layer for pin in design["pins"].values() for layer, _ in pin["layers"]})
    ok = (layer_number(settings["MAX_ROUTING_LAYER"]) <= top and all(layer_number(layer) <= top for layer in used)
          and all(layer_number(layer) <= top_supply for layer in design["supply_layers"]))
    report.item("routing layers", ok,
                f"signals up to {settings['MAX_ROUTING_LAYER']}, wires and pins on {' '.join(used)}, "
                f"supply on {' '.join(sorted(design['supply_layers']))}; limit {routing['top_layer']}")

    # taps, by row and x
    taps = defaultdict(list)
    cells = []
    for name, (master, location) in components.items():
        if location is None:
            continue
        row = round((location[1] - core[1]) / row_height)
        center = location[0] + sizes[master][0] / 2
        if master.startswith("TAPCELL"):
            taps[row].append(center)
        elif not PHYSICAL.match(master):
            cells.append((name, row, center))
    far = [name for name, row, center in cells
           if min((abs(center - tap) for near in (row - 1, row, row + 1) for tap in taps[near]),
                  default=float("inf")) > args.tap_distance]
    report.item("taps", taps and not far,
                f"{sum(map(len, taps.values()))} taps, {len(far)} cells farther than {args.tap_distance:g} um"
                + (f" (first {far[0]})" if far else ""))

    # scan: every flop a scan flop, each on one chain in one clock domain
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    flops = {name for name, (master, _) in components.items() if FLOPS.match(master)}
    plain = sorted(name for name in flops if not SCAN_FLOPS.match(components[name][0]))

    def successors(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            seen.add(current)
            for comp, pin in nets.get(current, []):
                if comp == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI" and comp in flops:
                    found.append((comp, pin))
                elif pin == "A" and comp != "PIN" and BUFFERS.match(components[comp][0]):
                    following = net_of.get((comp, "Y"))
                    if following and following not in seen:
                        queue.append(following)
        return found

    def clock_root(name):
        net = net_of.get((name, "CLK"))
        for _ in range(100):
            if net is None:
                return None
            driver = None
            for comp, pin in nets[net]:
                if comp == "PIN" and design["pins"][pin].get("direction") == "INPUT":
                    return pin
                if pin in ("GCLK", "Y"):
                    driver = (comp, "CLK" if pin == "GCLK" else "A")
            net = net_of.get(driver) if driver else None
        return None

    chain_count = int(settings["SCAN_CHAINS"])
    longest = int(settings["SCAN_CHAIN_MAX_LENGTH"])
    lengths, faults, on_chain = [], [], set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        length, domains = 0, set()
        while net is not None:
            following = successors(net)
            if len(following) != 1:
                faults.append(f"{port} branches or ends after {length} flops")
                break
            comp, pin = following[0]
            if comp == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"{port} ends on {pin}")
                break
            if comp in on_chain or length > len(flops):
                faults.append(f"{port} meets {comp} twice")
                break
            on_chain.add(comp)
            domains.add(clock_root(comp))
            length += 1
            net = net_of.get((comp, "QN"))
        lengths.append(length)
        if length > longest:
            faults.append(f"{port} holds {length} flops")
        if len(domains) > 1 or None in domains or (domains and args.clock not in domains):
            faults.append(f"{port} spans clocks {sorted(map(str, domains))}")
    spares = {name for name in flops if args.spares and fnmatch.fnmatchcase(name, args.spares)}
    off_chain = sorted(flops - on_chain - spares)
    if spares & on_chain:
        faults.append(f"{len(spares & on_chain)} spare flops on a chain, such as {sorted(spares & on_chain)[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if off_chain:
        faults.append(f"{len(off_chain)} flops on no chain, such as {off_chain[0]}")
    ok = not faults
    detail = (f"{len(flops) - len(spares)} scan flops on {chain_count} chains of {min(lengths)} to {max(lengths)}, "
              f"at most {longest}, all on {args.clock}, and {len(spares)} spare flops off them") if ok else "; ".join(faults[:5])
    report.item("scan", ok, detail)

    # Scripted registers against the plan's slots. The core is the floorplan's,
    # the die less its margin, in database units as the plan sees it.
    scale = design["scale"]
    margin = round(float(settings["CORE_MARGIN"]) * scale)
    core = [(round(value * scale) + step) / scale for value, step in zip(design["die"], (margin, margin, -margin, -margin))]
    site_width = sizes[rows[0][2]][0]
    tap_spans = sorted({(location[0], location[0] + sizes[master][0]) for master, location in components.values()
                        if master.startswith("TAPCELL") and location is not None})
    slot = slice_plan(core, site_width, row_height, sizes[SLICE_FLOP][0], tap_spans)
    word_bits = sum(1 for name in design["pins"] if name.startswith("own_data["))
    expected = {(register, bit) for register in ("own_q", "lo_q", "hi_q", "out_data_q") for bit in range(word_bits)}
    expected |= {("coef_q", bit) for bit in range(COEFFICIENTS * COEF_BITS)}
    found = defaultdict(list)
    for name, (master, location) in components.items():
        key = scripted_register(name)
        if key in expected:
            found[key].append((name.replace("\\", ""), location))
    moved = []
    for key in sorted(expected):
        if len(found[key]) != 1:
            moved.append(f"{key[0]} bit {key[1]} held by {len(found[key])} registers")
            continue
        name, location = found[key][0]
        x, y = slot(*key)
        if location is None:
            moved.append(f"{name} unplaced")
        elif abs(location[0] - x) > row_height + 1e-6 or abs(location[1] - y) > row_height + 1e-6:
            moved.append(f"{name} at ({location[0]:.3f}, {location[1]:.3f}), slot ({x:.3f}, {y:.3f})")
    report.item("scripted sites", not moved,
                f"{len(expected)} registers within one row of their slots in the slice plan" if not moved
                else f"{len(moved)} of {len(expected)} registers off their slots: " + "; ".join(moved[:5]))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
