#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import KEYWORDS, module_ports, read_netlists

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_pins(ports):
    pins = {}
    for direction, name, width in ports:
        if width == 1:
            pins[name] = direction
        else:
            pins.update({f"{name}[{bit}]": direction for bit in range(width)})
    return pins


# signal pins with their direction, and the supply pins, of one LEF macro
def lef_pins(path, macro):
    pins, supplies = {}, set()
    inside = False
    pin = direction = use = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1].lower()
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    supplies.add(pin)
                else:
                    pins[pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    return pins, supplies


def liberty_pins(path, cell):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)
    if not start:
        return None, None
    body = text[start.end():]
    pins = {name: direction for name, direction in
            re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', body)}
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")]+?)"?\s*\)', body))
    return pins, supplies


def instances(text):
    return {name: cell for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS}


def compare(report, what, expected, found, source="the netlist's ports"):
    faults = [f"{name} missing" for name in sorted(set(expected) - set(found))]
    faults += [f"{name} not in the netlist" for name in sorted(set(found) - set(expected))]
    faults += [f"{name} is {found[name]}, not {expected[name]}" for name in sorted(set(expected) & set(found))
               if found[name] != expected[name]]
    if faults:
        report.append(f"FAIL {what}: {len(faults)} {'pins differ' if len(faults) > 1 else 'pin differs'}, "
                      f"such as {', '.join(faults[:5])}")
    else:
        report.append(f"PASS {what}: {len(expected)} pins, as {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's own netlist")
    parser.add_argument("--block", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pg-netlist", help="the same netlist with supply pins")
    parser.add_argument("-o", dest="out", required=True, help="parent netlist to write")
    args = parser.parse_args()

    text = read_netlists([args.netlist])
    ports = module_ports(text, args.block)
    expected = netlist_pins(ports)

    report = []
    pins, lef_supplies = lef_pins(args.lef, args.block)
    compare(report, f"LEF pins of {args.block}", expected, pins)
    for path in args.liberty:
        pins, supplies = liberty_pins(path, args.block)
        if pins is None:
            report.append(f"FAIL Liberty pins: {path} has no cell {args.block}")
            continue
        compare(report, f"Liberty pins in {path}", expected, pins)
        if supplies != lef_supplies:
            report.append(f"FAIL supplies: {sorted(supplies)} in {path}, {sorted(lef_supplies)} in the LEF")

    # The netlist with supply pins must hold the same cells, and the LEF's
    # supply pins as ports besides the signal ports.
    if args.pg_netlist:
        pg_text = read_netlists([args.pg_netlist])
        pg_ports = netlist_pins(module_ports(pg_text, args.block))
        compare(report, f"ports of {args.pg_netlist}", {**expected, **{name: "inout" for name in lef_supplies}},
                pg_ports, "the netlist's ports and the LEF's supply pins")
        cells, pg_cells = instances(text), instances(pg_text)
        differ = sorted(name for name in set(cells) | set(pg_cells) if cells.get(name) != pg_cells.get(name))
        if differ:
            report.append(f"FAIL cells of {args.pg_netlist}: {len(differ)} differ from the netlist, "
                          f"such as {', '.join(differ[:5])}")
        else:
            report.append(f"PASS cells of {args.pg_netlist}: {len(cells)}, as in the netlist")

    # The parent gives every pin of the block a port of its own name, so that
    # the block's constraints apply to it unchanged.
    lines = [f"module {args.block}_parent ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines += [f"  {args.block} u_block (\n    {connections});", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    failed = sum(line.startswith("FAIL") for line in report)
    report.append(f"read-back {args.block} pins: {'FAIL' if failed else 'PASS'}")
    print("\n".join(report))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
