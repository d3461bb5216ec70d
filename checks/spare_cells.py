import argparse
import math
import os
import re
import sys
from collections import Counter

SPARE = re.compile(r"^spare_(.+)_([A-Za-z0-9]+)_(\d+)$")
TIE_MASTER = re.compile(r"^TIE(LO|HI)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def cell_kind(master):
    return master.split("_ASAP7")[0]


# {master: (width, height, {pin: direction})} of the signal pins
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = [0.0, 0.0, {}]
                elif master and words[0] == "SIZE":
                    masters[master][0:2] = float(words[1]), float(words[3])
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    masters[master][2][pin] = words[1]
                elif master and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[master][2].pop(pin, None)
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


# components as {name: (master, status, x_um, y_um, orientation)} and every
# net as {net: [(instance, pin)]}, instance "PIN" for a port
def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS" and entry and "+" in entry:
                # routing of a net already read: only its end matters
                if words[-1] == ";":
                    entry = []
                continue
            entry.extend(words)
            if section == "NETS" and "+" in words:
                entry = entry[:entry.index("+")]
                text = " ".join(entry)
                entry = ["+"] if words[-1] != ";" else []
            elif entry[-1] != ";":
                continue
            else:
                text = " ".join(entry)
                entry = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", text)
                if not match:
                    raise Failure(f"unparsed component in {path}: {text[:80]}")
                name, master, status, x, y, orientation = match.groups()
                if x is None:
                    components[plain(name)] = (master, status, None, None, None)
                else:
                    components[plain(name)] = (master, status, int(x) / units, int(y) / units, orientation)
            else:
                match = re.match(r"- (\S+)", text)
                if not match:
                    raise Failure(f"unparsed net in {path}: {text[:80]}")
                nets[plain(match.group(1))] = [(plain(instance), pin) for instance, pin in CONNECTION.findall(text)]
    if units is None or not components:
        raise Failure(f"{path} has no units or no components")
    return components, nets


def read_names(path, column):
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                if len(words) <= column:
                    raise Failure(f"unparsed line in {path}: {line.strip()}")
                names.add(plain(words[column]))
    return names


# {instance or net: (kind, dont_touch, status)} written from the database
def read_held(path):
    held = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0] not in ("instance", "net") or words[2] not in ("0", "1"):
                raise Failure(f"unparsed line in {path}: {line.strip()}")
            held[plain(words[1])] = (words[0], words[2] == "1", words[3])
    return held


def read_group_cells(text):
    counts = {}
    for word in text.split():
        kind, _, number = word.partition("=")
        if not number.isdigit():
            raise Failure(f"group contents want CELL=COUNT, not {word}")
        counts[kind] = int(number)
    return counts


def centre(components, masters, name):
    master, _, x, y, _ = components[name]
    if master not in masters:
        raise Failure(f"{name} is a {master}, which no LEF given defines")
    width, height, _ = masters[master]
    return x + width / 2, y + height / 2


class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.components, self.nets = read_def(path)
        self.pin_net = {}
        for net, members in self.nets.items():
            for member in members:
                self.pin_net[member] = net

    def direction(self, instance, pin):
        master = self.components.get(instance, ("",))[0]
        return self.masters.get(master, (0, 0, {}))[2].get(pin)

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance
        return None

    def tie_driven(self, net):
        driver = self.driver(net)
        return driver is not None and TIE_MASTER.match(self.components[driver][0]) is not None

    # the cells from a clock pin back to the clock port, or None where the
    # trace ends elsewhere
    def clock_path(self, net, port):
        cells = []
        while len(cells) < 64:
            if ("PIN", port) in self.nets.get(net, []):
                return cells
            driver = self.driver(net)
            if driver is None:
                return None
            pins = self.masters[self.components[driver][0]][2]
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            pin = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            if pin is None or (driver, pin) not in self.pin_net:
                return None
            cells.append(driver)
            net = self.pin_net[(driver, pin)]
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage, where the spares were legalized")
    parser.add_argument("--chains", required=True, help="scan chain list, one port and flop a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the standard cells")
    parser.add_argument("--anchor", action="append", default=[], metavar="GROUP=PREFIX",
                        help="regular expression on a group name and the name prefix of its anchor registers, "
                             "which may use the expression's groups")
    parser.add_argument("--distance", type=float, required=True,
                        help="largest distance in um from a spare cell to the centre of its anchor registers")
    parser.add_argument("--group-cells", required=True, metavar="'CELL=COUNT ...'",
                        help="least number of each cell in every group")
    parser.add_argument("--clock", default="clk", help="clock port whose tree the spare flops hang on")
    parser.add_argument("--used", help="spare instances that a change uses, one a line")
    parser.add_argument("--held", help="dont_touch and placement status of the spare cells and nets in the database")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--level", default="layout")
    parser.add_argument("-o", "--out", help="spare list for the hand-off, without the used spares")
    parser.add_argument("--arrivals", help="sign-off out folder whose clock arrivals at the spare flops the list gives")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    final = Layout(args.def_file, masters)
    placed = Layout(args.placed, masters)
    components = final.components
    chained = read_names(args.chains, 1)
    used = read_names(args.used, 0) if args.used else set()
    held = read_held(args.held) if args.held else None
    least = read_group_cells(args.group_cells)

    spares = sorted(name for name in components if name.startswith(args.prefix))
    placed_spares = sorted(name for name in placed.components if name.startswith(args.prefix))
    groups = {}
    for name in spares:
        match = SPARE.match(name)
        if not match:
            raise Failure(f"spare {name} has no group in its name")
        groups.setdefault(match.group(1), []).append(name)
        if components[name][0] not in masters:
            raise Failure(f"{name} is a {components[name][0]}, which no LEF given defines")

    failures = []
    if not spares:
        failures.append(f"no cell named {args.prefix}* in {args.def_file}")
    for name in sorted(used - set(spares)):
        failures.append(f"{name} is listed as used but is no spare cell of {args.def_file}")

    # the same cells as placed, on the same sites and fixed
    for name in sorted(set(placed_spares) - set(spares)):
        failures.append(f"{name} of the placement stage is gone")
    for name in sorted(set(spares) - set(placed_spares)):
        failures.append(f"{name} was added after the placement stage")
    for name in spares:
        if name not in placed.components:
            continue
        master, status, x, y, orientation = components[name]
        placed_master, _, placed_x, placed_y, placed_orientation = placed.components[name]
        if master != placed_master:
            failures.append(f"{name} is a {master}, placed as a {placed_master}")
        if (x, y, orientation) != (placed_x, placed_y, placed_orientation):
            failures.append(f"{name} is at ({x}, {y}) {orientation}, placed at ({placed_x}, {placed_y}) "
                            f"{placed_orientation}")
        if status != "FIXED":
            failures.append(f"{name} is {status}, not FIXED")

    # ties, opens, chains and the clock tree
    tie_nets = set()
    for name in spares:
        master = components[name][0]
        if TIE_MASTER.match(master):
            continue
        pins = masters[master][2]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT" and pin != "CLK"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        loads = {pin: [member for member in final.nets.get(final.pin_net.get((name, pin)), []) if member != (name, pin)]
                 for pin in outputs}
        if "CLK" in pins:
            clock_net = final.pin_net.get((name, "CLK"))
            path = final.clock_path(clock_net, args.clock) if clock_net else None
            if not path:
                where = "on no net" if clock_net is None else f"on {clock_net}, which is no leaf of the {args.clock} tree"
                failures.append(f"{name} CLK is {where}")
        if name in used:
            for pin in inputs:
                net = final.pin_net.get((name, pin))
                if net is None:
                    failures.append(f"used {name} has no net on {pin}")
                elif final.tie_driven(net):
                    failures.append(f"used {name} {pin} is still tied on {net}")
            for pin in outputs:
                if not loads[pin]:
                    failures.append(f"used {name} {pin} drives nothing")
            if "CLK" in pins and name not in chained:
                failures.append(f"used {name} is on no scan chain")
            continue
        for pin in inputs:
            net = final.pin_net.get((name, pin))
            placed_net = placed.pin_net.get((name, pin))
            if net is None:
                failures.append(f"{name} {pin} is on no net")
            elif net != placed_net or not final.tie_driven(net) or final.driver(net) != placed.driver(placed_net):
                failures.append(f"{name} {pin} is on {net}, not on its tie net {placed_net} as placed")
            else:
                tie_nets.add(net)
        for pin in outputs:
            if loads[pin]:
                instance, load_pin = loads[pin][0]
                failures.append(f"{name} {pin} drives {len(loads[pin])} loads on {final.pin_net[(name, pin)]}, "
                                f"such as {instance} {load_pin}")
        if name in chained:
            failures.append(f"{name} is on a scan chain")
    for net in sorted(tie_nets):
        added = set(final.nets[net]) - set(placed.nets.get(net, []))
        if added:
            instance, pin = sorted(added)[0]
            failures.append(f"tie net {net} gained {len(added)} pins after placement, such as {instance} {pin}")
    for name in sorted(used & chained):
        print(f"NOTE {args.level} spares: used {name} is on a chain, as listed")

    # groups beside their anchors, each with its cells
    for group, names in sorted(groups.items()):
        counts = Counter(cell_kind(components[name][0]) for name in names)
        short = [f"{counts[kind]} {kind}" for kind, number in least.items() if counts[kind] < number]
        if short:
            failures.append(f"group {group} holds only {', '.join(short)}, against at least "
                            f"{', '.join(f'{number} {kind}' for kind, number in least.items())}")
        prefix = None
        for rule in args.anchor:
            pattern, template = rule.split("=", 1)
            match = re.fullmatch(pattern, group)
            if match:
                prefix = match.expand(template)
                break
        if prefix is None:
            failures.append(f"group {group} matches no anchor")
            continue
        anchors = [name for name in components if name.startswith(prefix) and not name.startswith(args.prefix)
                   and components[name][2] is not None]
        if not anchors:
            failures.append(f"group {group} has no anchor cells named {prefix}*")
            continue
        points = [centre(components, masters, name) for name in anchors]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        far = max((math.dist((x, y), centre(components, masters, name)), name) for name in names)
        line = (f"group {group}: {len(names)} cells, farthest {far[1]} at {far[0]:.1f} um from the centre of "
                f"{len(anchors)} anchor cells {prefix}* at ({x:.1f}, {y:.1f})")
        if far[0] > args.distance:
            failures.append(line + f", over {args.distance:g} um")
        else:
            print(f"NOTE {args.level} spares: {line}, within {args.distance:g} um")

    # dont_touch, which a DEF can't carry, on every free spare and tie net
    if held is None:
        print(f"NOTE {args.level} spares: dont_touch not checked, since no database listing was given")
    else:
        missing = [name for name in spares if name not in held]
        if missing:
            failures.append(f"{len(missing)} spare cells are missing from {args.held}, such as {missing[0]}")
        free = [name for name in spares if name in held and not held[name][1] and name not in used]
        if free:
            kinds = sorted({components[name][0] for name in free})
            failures.append(f"{len(free)} spare cells are not dont_touch ({', '.join(kinds)}), such as {free[0]}")
        free_nets = [net for net in sorted(tie_nets) if net not in held or not held[net][1]]
        if free_nets:
            failures.append(f"{len(free_nets)} of {len(tie_nets)} tie nets of the spares are not dont_touch, "
                            f"such as {free_nets[0]}")

    for line in failures:
        print(f"FAIL {args.level} spares: {line}")

    corners = ("SS", "TT", "FF")
    arrivals = {}
    if args.arrivals:
        for corner in corners:
            path = os.path.join(args.arrivals, "timing", "func", corner, "sta.tsv")
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "sink" and len(fields) == 4:
                        arrivals[(fields[2].rsplit("/", 1)[0], corner)] = float(fields[3])

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("instance\tcell\tgroup\tx_um\ty_um\torientation\tclock_net" +
                         "".join(f"\tarrival_{corner.lower()}_ps" for corner in corners if args.arrivals) + "\n")
            for name in spares:
                if name in used:
                    continue
                master, _, x, y, orientation = components[name]
                clock = final.pin_net.get((name, "CLK"), "-")
                times = ""
                if args.arrivals:
                    for corner in corners:
                        if clock == "-":
                            times += "\t-"
                        elif (name, corner) in arrivals:
                            times += f"\t{1000 * arrivals[(name, corner)]:.1f}"
                        else:
                            raise Failure(f"{name} is clocked but is no clock sink in {args.arrivals} at {corner}")
                handle.write(f"{name}\t{master}\t{SPARE.match(name).group(1)}\t{x:.3f}\t{y:.3f}\t{orientation}\t{clock}"
                             f"{times}\n")

    summary = (f"{len(spares)} spare cells in {len(groups)} groups, {len(used)} used, {len(tie_nets)} tie nets, "
               f"{len(failures)} failing")
    if failures:
        print(f"FAIL {args.level} spare check: {summary}")
        return 1
    print(f"PASS {args.level} spare check: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL spare check: {error}")
        sys.exit(1)
