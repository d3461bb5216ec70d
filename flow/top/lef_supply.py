import argparse
import sys

from power_sources import read_straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to complete, rewritten in place")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="supply layers that the pins must show")
    args = parser.parse_args()

    with open(args.lef) as file:
        lines = file.read().split("\n")

    # The abstract gives each supply pin on the top layer alone. The straps
    # of the other supply layers are added to the same port.
    for net in ("VDD", "VSS"):
        start = lines.index(f"  PIN {net}")
        end = lines.index(f"  END {net}", start)
        shown = {line.split()[1] for line in lines[start:end] if line.strip().startswith("LAYER")}
        port_end = max(index for index in range(start, end) if lines[index].strip() == "END")
        added = []
        for layer in args.layers:
            if layer in shown:
                continue
            boxes = read_straps(args.def_file, layer).get(net, [])
            if not boxes:
                sys.exit(f"no {layer} straps of {net} in {args.def_file}")
            added.append(f"      LAYER {layer} ;")
            added += [f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in boxes]
            print(f"{net}: {len(boxes)} {layer} straps added")
        lines[port_end:port_end] = added

    with open(args.lef, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
