#!/usr/bin/env python3
"""Hold buffers on each pass-through segment of the top's final netlist.

Each segment is traced backward from its end (a stage register's D pin or a
tx_out port) through single-input cells to its start (a tx_in port or the
other stage register). A cell named hold<N> on the way is a hold buffer.
Prints one line a segment; fails when a segment cannot be traced.
"""
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN"}
REGISTER = re.compile(r"^(SDF|DFF)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    driver, inputs, cells = {}, {}, {}
    assigns = dict((b.strip(), a.strip()) for a, b in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.strip()
        cells[name] = cell
        pins = PIN.findall(body)
        for pin, net in pins:
            if pin in OUTPUTS:
                driver[net] = name
        inputs[name] = [(pin, net) for pin, net in pins if pin not in OUTPUTS and pin not in ("CLK", "SE", "SI")]

    def trace(net):
        """hold buffers and the start going backward from a net"""
        holds = 0
        for _ in range(100):
            name = driver.get(net)
            if name is None:
                return holds, net
            if re.search(r"u_pass_through\.stage[12]_q", name) and REGISTER.match(cells[name]):
                return holds, name
            if len(inputs[name]) != 1:
                raise SystemExit(f"FAIL pass hold buffers: {name} on a pass-through segment has several inputs")
            holds += name.startswith("hold")
            net = inputs[name][0][1]
        raise SystemExit(f"FAIL pass hold buffers: no start found from {net}")

    counts, bits = Counter(), Counter()
    for name, cell in cells.items():
        match = re.search(r"u_pass_through\.stage([12])_q", name)
        if match and REGISTER.match(cell):
            d = dict(inputs[name]).get("D")
            if d is None:
                continue
            holds, _ = trace(d)
            segment = "west" if match.group(1) == "1" else "middle"
            counts[segment] += holds
            bits[segment] += 1
    outs = [net for net in set(re.findall(r"\b(tx_out_(?:data\[\d+\]|valid))", text))]
    for net in outs:
        source = assigns.get(net, net)
        holds, _ = trace(source)
        counts["east"] += holds
        bits["east"] += 1
    if not all(bits[s] for s in ("west", "middle", "east")):
        print(f"FAIL pass hold buffers: segments traced {dict(bits)}")
        sys.exit(1)
    for segment in ("west", "middle", "east"):
        print(f"{segment}: {bits[segment]} bits, {counts[segment]} hold buffers")


if __name__ == "__main__":
    main()
