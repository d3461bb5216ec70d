#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

from netlist import cells_used, read_netlists

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_(R|L|SL)VT_")


def read_liberty(path, wanted, cells):
    stack = []
    cell = pin = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lines:
        for line in lines:
            if "{" in line:
                group = GROUP.match(line)
                kind, name = group.groups() if group else ("?", "")
                parent = stack[-1] if stack else None
                stack.append(kind)
                if kind == "cell" and parent == "library":
                    cell = {"pins": {}, "name": name} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and parent == "cell" and kind == "pin":
                    pin = cell["pins"].setdefault(name, {})
                elif cell is not None and parent == "cell" and kind in ("ff", "latch"):
                    cell[kind] = {"variables": [word.strip() for word in name.split(",")]}
            elif cell is not None and stack:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    where = stack[-1]
                    parent = stack[-2] if len(stack) > 1 else None
                    if where == "cell":
                        cell[key] = value
                    elif where == "pin" and parent == "cell":
                        pin[key] = value
                    elif where in ("ff", "latch") and parent == "cell":
                        cell[where][key] = value
            for _ in range(line.count("}")):
                kind = stack.pop()
                if kind == "cell":
                    cell = None


def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def product():
        terms = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def factor():
        token = take()
        if token == "!":
            return "~" + factor()
        if token == "(":
            inner = either()
            take()
            result = inner
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {text!r}")
    return result


def ports(cell):
    pins = cell["pins"]
    inputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "output")
    return inputs, outputs


def header(name, inputs, outputs):
    declared = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    return f"module {name} ({', '.join(declared)});"


# A clock that may or may not have risen leaves the state unknown unless
# both outcomes agree.
def flop(name, cell, inputs, outputs):
    ff = cell["ff"]
    if "clear" in ff or "preset" in ff:
        raise ValueError(f"{name} has an asynchronous clear or preset")
    state, *inverse = ff["variables"]
    clock = expression(ff["clocked_on"])
    lines = [header(name, inputs, outputs), f"  reg {state};", "  reg last_clock;",
             f"  wire clock = {clock};", f"  wire next_state = {expression(ff['next_state'])};"]
    if inverse:
        lines.append(f"  wire {inverse[0]} = ~{state};")
    lines += ["  always @(clock) begin",
              "    if (last_clock === 1'b0 && clock === 1'b1)",
              f"      {state} <= next_state;",
              "    else if ((last_clock === 1'b0 && clock !== 1'b0) || (last_clock !== 1'b1 && last_clock !== 1'b0 && clock === 1'b1))",
              f"      {state} <= ({state} === next_state) ? {state} : 1'bx;",
              "    last_clock = clock;",
              "  end"]
    lines += [f"  assign {pin} = {expression(cell['pins'][pin]['function'])};" for pin in outputs]
    return lines + ["endmodule"]


def latch(name, cell, inputs, outputs):
    group = cell["latch"]
    state, *inverse = group["variables"]
    lines = [header(name, inputs, outputs), f"  reg {state};",
             f"  wire open = {expression(group['enable'])};", f"  wire data = {expression(group['data_in'])};"]
    if inverse:
        lines.append(f"  wire {inverse[0]} = ~{state};")
    lines += ["  always @(open or data)",
              "    if (open === 1'b1)",
              f"      {state} = data;",
              "    else if (open !== 1'b0)",
              f"      {state} = ({state} === data) ? {state} : 1'bx;"]
    lines += [f"  assign {pin} = {expression(cell['pins'][pin]['function'])};" for pin in outputs]
    return lines + ["endmodule"]


# Liberty gives the integrated clock gate only as pin roles, so its latch is
# written out here. The latch is open while the clock is low, and the gated
# clock is the clock and the enable that the latch holds.
def clock_gate(name, cell, inputs, outputs):
    if not cell["clock_gating_integrated_cell"].startswith("latch_posedge"):
        raise ValueError(f"{name} is a {cell['clock_gating_integrated_cell']} clock gate")
    pins = cell["pins"]
    clock = next(pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true")
    enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
               or pins[pin].get("clock_gate_test_pin") == "true"]
    gated = next(pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true")
    return [header(name, inputs, outputs), "  reg enabled;", f"  wire enable = {' | '.join(enables)};",
            f"  always @({clock} or enable)",
            f"    if ({clock} === 1'b0)",
            "      enabled = enable;",
            f"    else if ({clock} !== 1'b1)",
            "      enabled = (enabled === enable) ? enabled : 1'bx;",
            f"  assign {gated} = {clock} & enabled;",
            "endmodule"]


def combinational(name, cell, inputs, outputs):
    lines = [header(name, inputs, outputs)]
    lines += [f"  assign {pin} = {expression(cell['pins'][pin]['function'])};" for pin in outputs]
    return lines + ["endmodule"]


def model(name, cell):
    inputs, outputs = ports(cell)
    if "clock_gating_integrated_cell" in cell:
        return clock_gate(name, cell, inputs, outputs)
    if "ff" in cell:
        return flop(name, cell, inputs, outputs)
    if "latch" in cell:
        return latch(name, cell, inputs, outputs)
    missing = [pin for pin in outputs if "function" not in cell["pins"][pin]]
    if missing:
        raise ValueError(f"{name} gives no function for {', '.join(missing)}")
    return combinational(name, cell, inputs, outputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="modules that other files define")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    wanted = cells_used(read_netlists(args.netlist)) - set(args.macros)
    physical = {name for name in wanted if PHYSICAL.match(name)}
    wanted -= physical
    cells = {}
    for path in args.lib:
        flavour = FLAVOUR.search(path)
        if flavour and not any(name.endswith(f"_ASAP7_75t_{flavour.group(1)}") for name in wanted):
            continue
        read_liberty(path, wanted, cells)

    missing = sorted(wanted - set(cells))
    if missing:
        print(f"no Liberty view of {len(missing)} cells, such as {', '.join(missing[:5])}", file=sys.stderr)
        return 1

    lines = ["`timescale 1ns/1ps"]
    for name in sorted(physical):
        lines += [f"module {name};", "endmodule"]
    try:
        for name in sorted(cells):
            lines += model(name, cells[name])
    except ValueError as fault:
        print(f"cannot model {fault}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cell models: {len(cells)} cells from Liberty, {len(physical)} without function")
    return 0


if __name__ == "__main__":
    sys.exit(main())
