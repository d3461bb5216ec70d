# Adair-XTC

Adair-XTC is the subcarrier crosstalk canceller of an 800G coherent receiver
DSP, delivered as a hard macro in ASAP7 at 1.0625 GHz (941 ps) at the slow
corner. It aligns the eight dual-polarization subcarrier streams of one
receiver slice in SRAM FIFOs, subtracts from each subcarrier the leakage of
its two neighbors in one of eight canceller tiles, adapts the tiles'
coefficients by LMS on QPSK pilots, and carries the transmit path's 512-bit
bus across its footprint in two register stages. It is configured over
AXI4-Lite. The tile (`xtc_tile`) is hardened once and placed eight times in
the top (`adair_xtc`), which also holds the deskew, feeders, pilot sequencer,
coefficient store, register port and ten SRAMs.

![Routed top level](runs/images/adair_xtc_routed.png)

The picture is the routed top (run R7 of the top routing, with the grid of
the last grid change): the eight tiles in a row, the pass-through on M6 over
them, the deskew SRAMs in the south strip, and the register port, pilot table
and coefficient store in the west column.

## Status

**Not signed off.** The tile gives SIGNOFF PASS. The top gives SIGNOFF OPEN:
it passes every check but DRC, where 38 markers of one via-spacing rule
remain beside the power rails; `signoff/pending` lists it with its figure, and the locked cell
counts, which misstate the specification's estimates. The RTL is frozen at
the commit "Register port: raw reset only closes the readies". Figures below
come from the layouts built from commit "Top grid: via stacks that land
legally on M6 and M7" and the sign-off runs recorded in `runs/signoff.csv`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock at SS, tile | 941 ps | setup +40.1 ps, hold +8.8 ps at FF | tile sign-off |
| clock at SS, top | 941 ps | setup +59.7 ps, hold +7.9 ps at FF | top sign-off |
| flat timing across the levels | met in both modes | setup +32.5 ps at SS, hold +8.2 ps at FF | own check, final layouts |
| throughput | 8.0 symbols per lane and cycle | 8.0 | bench `workload` |
| latency, last subcarrier | at most 14 cycles | 10 | bench `workload` |
| tile utilization and aspect | 58%, about 1:2.5 | 60.5%, 1:2.54 | tile routing R7 |
| die outline | about 3:1 | 489.9 x 166.3 um, 2.95:1 | own check, final layout |
| channels between tiles | at most 10 um | 9.936 um | own check, final layout |
| IR drop, tile | at most 0.5% | 0.19% VDD, 0.22% VSS | tile sign-off |
| IR drop, top | at most 2.5% | 2.20% VDD, 2.42% VSS | top sign-off |
| SLVT share | at most 35% per level | 0% and 0% | own check, final layouts |
| clock slew at TT | at most 60 ps | 34.5 ps tile, 35.4 ps top | sign-off |
| registers at ports | within 30 ps of the mean arrival | 8.2 ps tile, 16.3 ps top | sign-off |
| pass-through | two stages, 941 ps | segments +218.8, +381.8, +96.2 ps | top routing R7 |
| DRC | no error beyond a stock block's | tile 0; top 38 (V1.S.3) | sign-off |
| coverage | 90% of lines and branches | 100% and 100% | sign-off |
| mutants | 85% and 70% | 29 of 30 and 20 of 20 | sign-off |
| cells, tile | about 26,000 (estimate) | 17,646 synthesized | first synthesis |
| cells, top | about 14,000 (estimate) | 9,412 synthesized | first synthesis |

Figures that rest on the SRAMs (their paths and power) are estimates, since
the macros' Liberty views are typical only.

## Known limits

- A slip of a whole pilot interval (16 cycles) keeps the pilot flags in step
  and is caught only at the next start-of-frame (review finding C4).
- Hold at the top's fast corner has 7.9 ps of margin; most of its hold
  buffers pad port paths, whose budgets count from the mean clock arrival
  with a hold bound of 0.
- The SRAM macros have no layout: the GDS holds them as empty named cells,
  and LVS takes them by their LEF pins.
- `make signoff` was not run from a clean checkout in one piece; its steps
  were run one by one on the layouts named above.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
the synthesis, layout, simulation and equivalence tools that `tools/`
wraps (`tools/README.rst` lists them with their versions and which step
each runs), OpenROAD and KLayout for pictures and the GDS merge, Verilator,
Python 3 with pytest, and the ASAP7 platform of the installed flow scripts.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model tests, the testbench under sign-off with coverage and mutants, the tile flow through placement with its floorplan check, the bad cases of the own checks, equivalence of the tile's netlist, the early sign-off of both levels, and the top's floorplan with its layout check |
| `make` | both levels to GDS and the hand-off views |
| `make signoff` | the whole sign-off of both levels, the top's bump list against its final DEF, and the project's own checks |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, top layout, flat timing |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels; `rtl/macros/` the SRAM models |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stage scripts of both levels |
| `tools/` | everything that names the tools |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `tests/` | model tests and the checks' own cases |
