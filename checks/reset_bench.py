#!/usr/bin/env python3
import argparse
import sys

from netlist import module_ports, read_netlists


def pairs(values):
    return [tuple(value.rsplit(":", 1)) for value in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs="+", required=True,
                        help="PORT:RATIO, the period in periods of the first clock; rising edges coincide")
    parser.add_argument("--reset", nargs="+", required=True, help="active-low reset ports")
    parser.add_argument("--reset-cycles", type=int, default=8, help="first-clock cycles in reset, even")
    parser.add_argument("--cycles", type=int, default=32)
    parser.add_argument("--check", nargs="+", required=True,
                        help="PORT:EDGE, known from the first-clock edge EDGE on")
    parser.add_argument("--unchecked", nargs="*", default=[], help="PORT:REASON")
    parser.add_argument("--drive", nargs="*", default=[],
                        help="inputs driven from 0 and inverted at every falling edge of the first clock")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = module_ports(read_netlists(args.netlist), args.top)
    widths = {name: width for _, name, width in ports}
    clocks = [(name, int(ratio)) for name, ratio in pairs(args.clock)]
    checks = [(name, int(edge)) for name, edge in pairs(args.check)]
    wanted = [name for name, _ in clocks + checks] + args.reset + args.drive
    absent = [name for name in wanted if name not in widths]
    if absent:
        print(f"{args.top} has no port {', '.join(absent)}", file=sys.stderr)
        return 1
    if args.reset_cycles % 2 or any(ratio not in (1, 2) for _, ratio in clocks):
        print("the reset must span an even number of cycles of clocks in a ratio of 1 or 2", file=sys.stderr)
        return 1

    connections = []
    for direction, name, width in ports:
        if name in dict(clocks):
            connections.append(f".{name}({name})")
        elif name in args.reset:
            connections.append(f".{name}(reset_n)")
        elif name in args.drive:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        elif name in dict(checks):
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}()")

    declarations = [f"  logic {name};" for name, _ in clocks]
    declarations += [f"  wire [{widths[name] - 1}:0] {name};" for name, _ in checks]
    declarations += [f"  logic [{widths[name] - 1}:0] {name} = '0;" for name in args.drive]
    declarations = "\n".join(declarations)
    connections = ",\n    ".join(connections)
    settle = " ".join(f"{name} = 1'b0;" for name, _ in clocks)
    toggles = "\n".join(f"      {name} = (step % {2 * ratio}) < {ratio};" for name, ratio in clocks)
    samples = []
    for index, (name, edge) in enumerate(checks):
        samples.append(f"""        if (edges >= {edge} && $isunknown({name})) begin
          if (first_unknown[{index}] < 0) first_unknown[{index}] = edges;
          unknown[{index}]++;
        end""")
    samples += [f"        {name} = ~{name};" for name in args.drive]
    reports = []
    for index, (name, edge) in enumerate(checks):
        reports.append(f"""    if (unknown[{index}] == 0) begin
      $display("PASS {name}: known from edge {edge} to edge %0d", CYCLES);
    end else begin
      failed++;
      $display("FAIL {name}: unknown after %0d of the edges {edge} to %0d, first after edge %0d",
               unknown[{index}], CYCLES, first_unknown[{index}]);
    end""")
    notes = [f'    $display("NOTE {name}: not checked, because {reason}");'
             for name, reason in pairs(args.unchecked)]
    samples, reports, notes = ("\n".join(lines) for lines in (samples, reports, notes))

    with open(args.output, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module reset_tb;
  localparam int CYCLES = {args.cycles};
  localparam int RESET_CYCLES = {args.reset_cycles};
  localparam int CHECKS = {len(checks)};

{declarations}
  logic reset_n = 1'b0;
  int first_unknown [CHECKS];
  int unknown [CHECKS];
  int edges;
  int failed;

  {args.top} dut (
    {connections}
  );

  // Every register starts unknown. The clocks settle low before their first
  // edge, and the resets, low from the start, rise between two edges after
  // RESET_CYCLES edges of the fastest clock. Driven inputs change at its
  // falling edges, after the sampling and half a period from its rising edges.
  initial begin
    for (int index = 0; index < CHECKS; index++) begin
      first_unknown[index] = -1;
      unknown[index] = 0;
    end
    #1 {settle}
    for (int step = 0; step < 2 * CYCLES; step++) begin
      #1;
      if (step % 2 == 1) begin
        edges = (step + 1) / 2;
{samples}
      end
{toggles}
      if (step == 2 * RESET_CYCLES - 1) reset_n = 1'b1;
    end

    failed = 0;
{reports}
{notes}
    if (failed == 0) begin
      $display("reset simulation: PASS, {len(checks)} outputs of {args.top} known after reset");
    end else begin
      $display("reset simulation: FAIL, %0d of {len(checks)} outputs of {args.top} unknown after reset", failed);
      $error("reset simulation failed");
    end
    $finish;
  end
endmodule
""")
    return 0


if __name__ == "__main__":
    sys.exit(main())
