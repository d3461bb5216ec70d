#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DIRECTIONS = ("input", "output", "inout")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def balanced(text, start):
    """Index just past the bracket group that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced brackets")


def split_top_level(text):
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def module_ports(text, top):
    """Ports of an ANSI module header as (direction, name), in declared order."""
    text = strip_comments(text)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not found:
        return None
    position = found.end()
    while text[position].isspace():
        position += 1
    if text[position] == "#":
        position = balanced(text, text.index("(", position))
        while text[position].isspace():
            position += 1
    if text[position] != "(":
        raise ValueError(f"module {top} has no port list")
    end = balanced(text, position)
    ports, direction = [], None
    for item in split_top_level(text[position + 1:end - 1]):
        words = item.split()
        if words[0] in DIRECTIONS:
            direction = words[0]
        elif direction is None:
            raise ValueError(f"module {top} is not declared with ANSI ports ({item})")
        names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
        ports.append((direction, names[-1]))
    return ports


def top_ports(files, top):
    for path in files:
        ports = module_ports(Path(path).read_text(), top)
        if ports is not None:
            return ports
    raise ValueError(f"no module {top} in the design's files")


def monitor(top, clocks, outputs):
    parameters = [f"  parameter int WIDTH_{index} = 1" for index in range(len(outputs))]
    inputs = [f"  input logic clock_{index}" for index in range(len(clocks))]
    inputs += [f"  input logic [WIDTH_{index}-1:0] port_{index}" for index in range(len(outputs))]
    lines = ["`timescale 1ns/1ps", "module cycle_trace #(", ",\n".join(parameters), ") (",
             ",\n".join(inputs), ");", "", "  int trace;", "  bit first = 1;"]
    lines += [f"  logic last_clock_{index};" for index in range(len(clocks))]
    lines += [f"  logic [WIDTH_{index}-1:0] last_{index};" for index in range(len(outputs))]

    lines += ["", "  task automatic open_trace();", "    string path;",
              '    if (!$value$plusargs("cycle_trace=%s", path)) $fatal(1, "cycle trace: no +cycle_trace file");',
              '    trace = $fopen(path, "w");',
              '    if (trace == 0) $fatal(1, "cycle trace: cannot write %s", path);']
    lines += [f'    $fwrite(trace, "clock {name}\\n");' for name in clocks]
    lines += [f'    $fwrite(trace, "port {name} %0d\\n", WIDTH_{index});' for index, name in enumerate(outputs)]
    lines += ["  endtask"]

    # Values are taken as they stand just before the edge, so that the order in
    # which the simulator wakes processes at the edge cannot change them.
    events = " or ".join(f"posedge clock_{index} or negedge clock_{index}" for index in range(len(clocks)))
    lines += ["", f"  always @({events}) begin", "    if (trace == 0) open_trace();",
              '    $fwrite(trace, "%.4f", $realtime);']
    for index, name in enumerate(clocks):
        lines += [f"    if (clock_{index} !== last_clock_{index})",
                  f'      $fwrite(trace, " {name}:%b%b", last_clock_{index}, clock_{index});',
                  f"    last_clock_{index} = clock_{index};"]
    lines += ['    $fwrite(trace, " |");']
    for index in range(len(outputs)):
        lines += [f"    if (first || $sampled(port_{index}) !== last_{index}) begin",
                  f"      last_{index} = $sampled(port_{index});",
                  f'      if ($isunknown(last_{index})) $fwrite(trace, " {index}:b%b", last_{index});',
                  f'      else $fwrite(trace, " {index}:h%h", last_{index});',
                  "    end"]
    lines += ['    $fwrite(trace, "\\n");', "    first = 0;", "  end"]

    lines += ["", "  final begin", "    if (trace == 0) open_trace();", '    $fwrite(trace, "end %.4f |", $realtime);']
    for index in range(len(outputs)):
        lines += [f"    if (first || port_{index} !== last_{index}) begin",
                  f'      if ($isunknown(port_{index})) $fwrite(trace, " {index}:b%b", port_{index});',
                  f'      else $fwrite(trace, " {index}:h%h", port_{index});',
                  "    end"]
    lines += ['    $fwrite(trace, "\\n");', "    $fclose(trace);", "  end", "", "endmodule", ""]

    widths = [f"    .WIDTH_{index}($bits({name}))" for index, name in enumerate(outputs)]
    connections = [f"    .clock_{index}({name})" for index, name in enumerate(clocks)]
    connections += [f"    .port_{index}({name})" for index, name in enumerate(outputs)]
    lines += [f"bind {top} cycle_trace #(", ",\n".join(widths), ") cycle_trace (", ",\n".join(connections), ");", ""]
    return "\n".join(lines)


def side_path(path, rtl):
    return str(Path(rtl, path[4:])) if path.startswith("rtl/") else path


def main():
    parser = argparse.ArgumentParser(description="trace of the top's outputs at every clock edge, and its file list")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", required=True, help="folder that stands in for rtl/")
    parser.add_argument("--cells", required=True, help="models of the kit cells that the RTL instantiates")
    parser.add_argument("-o", "--out", required=True, help="folder for monitor.sv and files.f")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = [side_path(path, args.rtl) for path in design["files"]]
    bench = [side_path(path, args.rtl) for path in design["bench"]["files"]]
    clocks = [clock["port"] for clock in design["clocks"]]
    try:
        ports = top_ports(files, design["top"])
    except (OSError, ValueError) as fault:
        print(f"cycle monitor: {fault}", file=sys.stderr)
        return 1
    outputs = [name for direction, name in ports if direction == "output"]
    inputs = {name for direction, name in ports if direction == "input"}
    if not outputs:
        print(f"cycle monitor: module {design['top']} declares no output", file=sys.stderr)
        return 1
    if not clocks or any(name not in inputs for name in clocks):
        print(f"cycle monitor: clocks {clocks} are not all inputs of {design['top']}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "monitor.sv").write_text(monitor(design["top"], clocks, outputs))
    (out / "files.f").write_text("\n".join([args.cells] + files + bench + [str(out / "monitor.sv")]) + "\n")
    print(f"cycle monitor: {len(outputs)} outputs of {design['top']} at the edges of {', '.join(clocks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
