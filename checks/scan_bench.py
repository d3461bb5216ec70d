#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import module_ports, read_netlists

EXTRA_BITS = 64


def chain_lengths(path):
    lengths = Counter()
    with open(path) as lines:
        for line in lines:
            if line.strip():
                port = line.split()[0]
                lengths[int(re.fullmatch(r"\w+\[(\d+)\]", port).group(1))] += 1
    return lengths


def connection(direction, name, width, args):
    if name in args.clock:
        return f".{name}(clock)"
    if name == args.scan_enable:
        return f".{name}(1'b1)"
    if name == args.scan_in:
        return f".{name}(scan_in)"
    if name == args.scan_out:
        return f".{name}(scan_out)"
    if direction == "input":
        return f".{name}({width}'d0)"
    return f".{name}()"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain file of this level")
    parser.add_argument("--block-chains", nargs=2, metavar=("FILE", "COUNT"),
                        help="chains 0 on are those of COUNT blocks, each with the chains in FILE")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = module_ports(read_netlists(args.netlist), args.top)
    widths = {name: width for _, name, width in ports}
    for name in args.clock + [args.scan_enable, args.scan_in, args.scan_out]:
        if name not in widths:
            print(f"{args.top} has no port {name}", file=sys.stderr)
            return 1
    chains = widths[args.scan_in]

    lengths = chain_lengths(args.chains)
    if args.block_chains:
        block = chain_lengths(args.block_chains[0])
        per_block = len(block)
        for index in range(per_block * int(args.block_chains[1])):
            if index in lengths:
                print(f"chain {index} is listed at both levels", file=sys.stderr)
                return 1
            lengths[index] = block[index % per_block]
    unlisted = [index for index in range(chains) if not lengths[index]]
    if unlisted or len(lengths) != chains:
        print(f"the chain files give no flops for chains {unlisted} of {chains}", file=sys.stderr)
        return 1

    cycles = max(lengths.values()) + EXTRA_BITS
    table = ", ".join(str(lengths[index]) for index in range(chains))
    connections = ",\n    ".join(connection(*port, args) for port in ports)
    with open(args.output, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{table}}};

  logic clock;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int known_after [CHAINS];
  int wrong [CHAINS];
  int failed;

  {args.top} dut (
    {connections}
  );

  // The clock starts unknown and settles low before the first edge, so that
  // every flop sees that edge as a clean one. Each scan flop stores the
  // inverse of SI, so a chain of n flops returns the sent bit inverted when n
  // is odd.
  initial begin
    #1 clock = 1'b0;
    void'($urandom(7));
    for (int chain = 0; chain < CHAINS; chain++) begin
      known_after[chain] = -1;
      wrong[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = $urandom % 2;
      end
      scan_in = sent[cycle];
      #2 clock = 1'b1;
      #2 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (known_after[chain] < 0 && !$isunknown(scan_out[chain])) begin
          known_after[chain] = cycle + 1;
        end
        if (cycle + 1 >= LENGTH[chain]) begin
          if (scan_out[chain] !== (sent[cycle + 1 - LENGTH[chain]][chain] ^ LENGTH[chain][0])) begin
            wrong[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && known_after[chain] == LENGTH[chain]) begin
        $display("PASS chain %0d: %0d flops, %0d bits out as sent", chain, LENGTH[chain],
                 CYCLES + 1 - LENGTH[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops listed, output known after %0d shifts, %0d of %0d bits wrong",
                 chain, LENGTH[chain], known_after[chain], wrong[chain], CYCLES + 1 - LENGTH[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains of {args.top}", CHAINS);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains of {args.top}", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end
endmodule
""")
    return 0


if __name__ == "__main__":
    sys.exit(main())
