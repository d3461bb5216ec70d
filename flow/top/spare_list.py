import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
GROUP = re.compile(r"^spare_([a-z]+\d*)_")


def read_spares(path, prefix):
    units = 1000
    spares = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(1).startswith(prefix):
                    name, cell, status, x, y, orientation = match.groups()
                    spares.append((name, cell, int(x) / units, int(y) / units, orientation, status))
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="the scan chain list, one port and flop a line")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    spares = read_spares(arguments.def_file, arguments.prefix)
    with open(arguments.chains) as handle:
        chained = {line.split()[1].replace("\\", "") for line in handle if line.strip()}

    faults = []
    if not spares:
        faults.append(f"no cell named {arguments.prefix}* in {arguments.def_file}")
    on_chains = [name for name, *_ in spares if name.replace("\\", "") in chained]
    if on_chains:
        faults.append(f"{len(on_chains)} spare cells on a scan chain, such as {on_chains[0]}")
    loose = [name for name, *rest in spares if rest[-1] != "FIXED"]
    if loose:
        faults.append(f"{len(loose)} spare cells not fixed in place, such as {loose[0]}")
    if faults:
        print("FAIL spare cells: " + "; ".join(faults))
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("instance\tcell\tgroup\tx_um\ty_um\torientation\n")
        for name, cell, x, y, orientation, _ in sorted(spares):
            group = GROUP.match(name)
            handle.write(f"{name}\t{cell}\t{group.group(1) if group else ''}\t{x:.3f}\t{y:.3f}\t{orientation}\n")
    groups = {GROUP.match(name).group(1) for name, *_ in spares if GROUP.match(name)}
    print(f"PASS spare cells: {len(spares)} in {len(groups)} groups, none on a scan chain, all fixed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
