"""Turn the patch module's gate-level netlist into a Tcl list of cells.

Writes a Tcl file that sets patch_cells to {name master {pin net ...}} per
instance, with every net named by its bit (araddr_word[3], _012_, or 0 and 1
for constants), and patch_ports to {name direction} per port bit.
"""

import argparse
import re
import sys


def bits(declaration):
    """The bit names of a declaration such as 'input [3:0] a, b'."""
    match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", declaration, re.S)
    kind, width, high, low, names = match.groups()
    result = []
    for name in [item.strip() for item in names.split(",") if item.strip()]:
        if width:
            step = -1 if int(high) >= int(low) else 1
            result += [(kind, f"{name}[{index}]") for index in range(int(high), int(low) + step, step)]
        else:
            result.append((kind, name))
    return result


def net_name(text):
    text = text.strip()
    constant = re.fullmatch(r"1'b([01])", text)
    if constant:
        return constant.group(1)
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = re.sub(r"/\*.*?\*/", "", open(args.netlist).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S).group(1)

    ports, cells, assigns = [], [], []
    for statement in [item.strip() for item in body.split(";") if item.strip()]:
        if re.match(r"(input|output)\b", statement):
            ports += bits(statement)
        elif re.match(r"wire\b", statement):
            continue
        elif statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((net_name(left), net_name(right)))
        else:
            match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"unparsed statement: {statement[:80]}")
            master, name, connections = match.groups()
            pins = re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)
            cells.append((name.lstrip("\\"), master, [(pin, net_name(net)) for pin, net in pins]))

    if assigns:
        sys.exit(f"the patch has {len(assigns)} assignments, such as {assigns[0]}; the stage cannot place them")
    with open(args.out, "w") as out:
        out.write(f"# written by flow/eco/patch_cells.py from {args.netlist}\n")
        out.write("set patch_ports {\n")
        for kind, name in ports:
            out.write(f"  {{{{{name}}} {kind}}}\n")
        out.write("}\nset patch_cells {\n")
        for name, master, pins in cells:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
            out.write(f"  {{{{{name}}} {master} {{{pairs}}}}}\n")
        out.write("}\n")
    print(f"{len(cells)} cells, {len(ports)} port bits")


if __name__ == "__main__":
    main()
