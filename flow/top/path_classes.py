import argparse
import os
import re
import sys

CLASSES = [
    "clk register to register",
    "deskew alignment",
    "into the tiles",
    "out of the tiles",
    "symbol inputs",
    "core reset",
    "symbol outputs",
    "pass-through, west pin to stage 1",
    "pass-through, stage 1 to stage 2",
    "pass-through, stage 2 to east pin",
    "register port inputs",
    "register port outputs",
    "s_axi_aclk register to register",
    "between the clocks",
    "scan ports",
]

FIFO = re.compile(r"u_deskew\.gen_fifo\[(\d+)\]")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(start, end, clocks):
    start_port = instance(start) is None
    end_port = instance(end) is None
    if start_port and start.startswith("scan_") or end_port and end.startswith("scan_"):
        return "scan ports"
    if start_port and start == "rst_n":
        return "core reset"
    if start_port and start.startswith("sym_in_"):
        return "symbol inputs"
    if end_port and end.startswith("sym_out_"):
        return "symbol outputs"
    if start_port and start.startswith("tx_in_"):
        return "pass-through, west pin to stage 1"
    if end_port and end.startswith("tx_out_"):
        return "pass-through, stage 2 to east pin"
    if "stage1_q" in start and "stage2_q" in end:
        return "pass-through, stage 1 to stage 2"
    if start_port and start.startswith("s_axi_"):
        return "register port inputs"
    if end_port and end.startswith("s_axi_"):
        return "register port outputs"
    start_clock = clocks.get(instance(start), "clk")
    end_clock = clocks.get(instance(end), "clk")
    if start_clock != end_clock:
        return "between the clocks"
    if start_clock == "s_axi_aclk":
        return "s_axi_aclk register to register"
    if end.startswith("gen_tile["):
        return "into the tiles"
    if start.startswith("gen_tile["):
        return "out of the tiles"
    start_fifo = FIFO.match(start)
    end_fifo = FIFO.match(end)
    if start_fifo and end_fifo and start_fifo.group(1) != end_fifo.group(1):
        return "deskew alignment"
    return "clk register to register"


def worst_by_class(path):
    clocks = {}
    slacks = []
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "sink":
                clocks[instance(words[2])] = words[1]
            elif words[0] == "slack":
                slacks.append((words[1], float(words[4]) * 1000, words[5], words[6]))
    worst = {}
    for side, slack, end, start in slacks:
        key = (classify(start, end, clocks), side)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off out folder that holds timing/")
    parser.add_argument("--mode", default="func")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    rows = []
    for corner, side, label in (("SS", "max", "setup SS"), ("FF", "min", "hold FF")):
        path = os.path.join(arguments.signoff, "timing", arguments.mode, corner, "sta.tsv")
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
        worst = worst_by_class(path)
        for name in CLASSES:
            if (name, side) in worst:
                slack, start, end = worst[(name, side)]
                rows.append(f"{label}\t{name}\t{slack:.1f}\t{start}\t{end}")
            else:
                rows.append(f"{label}\t{name}\tnone\t\t")

    with open(arguments.out, "w") as handle:
        handle.write(f"# {os.path.abspath(arguments.signoff)}, mode {arguments.mode}, slack in ps\n")
        handle.write("check\tclass\tslack\tstart\tend\n")
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
