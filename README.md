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

The picture is the routed top of release 1.0: the eight tiles in a row, the
pass-through on M6 over them, the deskew SRAMs in the south strip, and the
register port, pilot table and coefficient store in the west column.

## Status

**Release 1.0, signed off.** Both levels give SIGNOFF PASS with nothing open
(`signoff/pending` is empty). The release is signed off by
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the tagged
commit `v1.0`, which builds both levels, runs the whole sign-off of each at
the release bars with the recorded figures compared, checks the bump list
against the final DEF and runs every own check on the final layouts. The
figures below are those of the recorded
sign-off runs (`runs/signoff.csv`, record `runs/closure-signoff.rst`) on the
layouts built from commit "Pass-through: a repeater in the west column at
each input pin", which the release commit builds unchanged. The RTL is frozen
at the commit "Register port: raw reset only closes the readies".

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock at SS, tile | 941 ps | setup +50.7 ps, hold +10.2 ps at FF | tile sign-off S-T2 |
| clock at SS, top | 941 ps | setup +58.2 ps, hold +8.8 ps at FF | top sign-off S-A2 |
| shift mode, scan_en timed | 4 ns | setup +2,287 ps, hold +8.8 ps at FF (top) | top sign-off S-A2 |
| flat timing across the levels | met in both modes | func: setup +43.3 ps at SS, hold +10.5 ps at FF; shift: setup +2,277 ps at SS, hold +9.6 ps at FF | own check, final layouts |
| throughput | 8.0 symbols per lane and cycle | 8.0 | bench `workload` |
| latency, last subcarrier | at most 14 cycles | 10 | bench `workload` |
| cells, tile | 18,000 planned, at most 36,000 | 17,646 synthesized | tile sign-off S-T2 |
| cells, top | 9,500 planned, at most 19,000 | 9,412 synthesized | top sign-off S-A2 |
| die area, tile | at most 5,300 um2 | 5,168 um2 (45.8 x 112.9 um) | tile sign-off S-T2 |
| die area, top | at most 83,000 um2 | 81,478 um2 (489.9 x 166.3 um) | top sign-off S-A2 |
| channels between tiles | at most 10 um | 9.936 um | own check, final layout |
| IR drop, tile | at most 0.5% | 0.18% VDD, 0.19% VSS | tile sign-off S-T2 |
| IR drop, top | at most 2.5% | 2.17% VDD, 2.39% VSS | top sign-off S-A2 |
| SLVT share | at most 35% per level | 0% and 0% | own check, final layouts |
| clock slew at TT | at most 60 ps | 35.2 ps tile, 35.5 ps top | sign-off S-T2, S-A2 |
| registers at ports | within 30 ps of the mean arrival | 3.0 ps tile, 7.1 ps top (SS) | sign-off S-T2, S-A2 |
| pass-through | two stages, 941 ps | segments +172.9, +295.5, +160.8 ps at SS; hold +12.7 ps at FF | top sign-off S-A2 |
| DRC | no error beyond a stock block's | 0 at both levels (top: 167 of 833 windows) | sign-off S-T2, S-A2 |
| power, workload at TT | estimate | 6.75 mW a tile, 156.2 mW the top | sign-off S-T2, S-A2 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off |
| mutants | 85% and 70% | tile 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | sign-off S-T2, S-A2 |

Figures that rest on the SRAMs (their paths and power) are estimates, since
the macros' Liberty views are typical only.

## Known limits

- A slip of a whole pilot interval (16 cycles) keeps the pilot flags in step
  and is caught only at the next start-of-frame (review finding C4).
- Hold at the fast corner has 8.8 ps of margin at the top and 10.2 ps in the
  tile. Most of the top's 4,800 hold buffers pad port paths, whose budgets
  count from the mean clock arrival; the clock trunk cut them by 8% only,
  because the tile's own insertion bounds the top's (runs/top-clock-trunk.rst).
- The top's timing views derate the tile's timing model, whose arcs already
  carry the 5%, so paths from the tiles read up to about 15 ps pessimistic.
- At a release the tile's own bench does not count, and the tile's benches
  then catch 28 of 30 mutants; the two survivors are caught by that bench.
- The top's DRC deck runs on a sampled fifth of the die's windows; the cause
  of the one rule it found before is removed at every rail crossing
  (runs/top-closure.rst).
- The SRAM macros have no layout: the GDS holds them as empty named cells,
  and LVS takes them by their LEF pins.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
the synthesis, layout, simulation and equivalence tools that `tools/`
wraps (`tools/README.rst` lists them with their versions and which step
each runs), OpenROAD and KLayout for pictures and the GDS merge, Verilator,
Python 3 with pytest, and the ASAP7 platform of the installed flow scripts.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model tests, the testbench under sign-off with coverage and mutants, the tile flow through placement with its floorplan check, the bad cases of the own checks, equivalence of the tile's netlist, the early sign-off of both levels, and the top's floorplan with its layout check |
| `make` | both levels to GDS and the hand-off views (`doc/integration.rst` lists them) |
| `make signoff` | the whole sign-off of both levels, the top's bump list against its final DEF, and the project's own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, top and tile layout, flat timing |
| `make readback` | each level's LEF, Liberty and GDS read back against its own netlist and parasitics |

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
