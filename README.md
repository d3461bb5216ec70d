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

![Cells of the release 1.1 ECO](runs/images/adair_xtc_eco1_cells.png)

The ECO of release 1.1 adds 247 cells to that layout, highlighted here over
the placement (`make eco_picture`): the patch beside the register core and
the port in the west column, the repeaters of the sixteen mask bits along
the row under the tiles, and a gate beside each feeder's configuration
registers (`runs/eco1-layout.rst`).

## Status

**Release 1.1** is the commit "Release 1.1, signed off from this commit:
the ECO's sources and reference netlist built by make". Its sign-off is
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty
build folder, which builds both levels of release 1.0, applies the ECO to
the top's final 1.0 database, runs the whole sign-off of `xtc_tile`,
`adair_xtc` and `adair_xtc_eco1` at the release bars with the recorded
figures compared, and then every own check on both top layouts
(`runs/release-1.1.rst`). Run R-1.1a, from a clean checkout of the commit
before, gave SIGNOFF PASS for `xtc_tile` (28 checks) and `adair_xtc` (30)
and stopped at the ECO's sign-off, because `make signoff` did not yet build
the patched sources that it reads. The release commit adds them; on the
same build, at the release commit, the ECO's steps gave SIGNOFF PASS for
`adair_xtc_eco1` (32 checks) and every own check passed. Run R-1.1b, one
clean `make signoff SIGNOFF_FLAGS=--release` of the release commit itself,
then gave SIGNOFF PASS for all three with nothing open and every own check
passing, in 152 minutes, with layouts byte-identical to R-1.1a's.
Release 1.0 is the commit "Release 1.0: README with the recorded figures
of both levels; integration notes refreshed" (`runs/release.rst`).

**What changed from 1.0.** A register `SUBCARRIER_CONTROL` at 0x0014 holds
the adaptation (bits 7:0) and forces the bypass (bits 15:8) of single
tiles, so that firmware can retune or darken one subcarrier while the other
seven keep cancelling. It reaches the tiles exactly as a `CONTROL` write
does, and at its reset value the block behaves as release 1.0. The change
is a functional ECO on the top's signed-off database (`eco/README.rst`):
247 cells in free sites beside the register core, the port and the feeders'
configuration registers, no 1.0 cell moved, resized or removed, and 448 nets
routed. The tile, its layout and its sign-off are those of release 1.0. The
RTL, testbench and models of 1.1 are those of 1.0 with
`eco/adair_xtc_eco1.patch` applied in the build folder. The hand-off of 1.0
was corrected at the same time (`doc/design_review.rst`, findings H1 to H9).

## Targets and results

Figures of the sign-off of release 1.1 (runs R-1.1a and R-1.1b, which agree,
`runs/release-1.1.rst`)
beside those of 1.0 from the same run, which rebuilt 1.0's layouts
byte-identical (`runs/release.rst` has 1.0's own release run). The tile's
figures are release 1.0's (`runs/closure-signoff.rst`).

| target | required | 1.0 | 1.1 | record |
|---|---|---|---|---|
| clock at SS, top | 941 ps | setup +58.2 ps, hold +8.8 ps at FF | setup +57.8 ps, hold +8.7 ps at FF | `release-1.1.rst` |
| clock at SS, tile | 941 ps | setup +50.7 ps, hold +10.2 ps at FF | unchanged | `closure-signoff.rst` |
| shift mode | 4 ns | setup +2,287 ps, hold +8.8 ps at FF | setup +2,283 ps, hold +8.7 ps at FF | `release-1.1.rst` |
| flat timing across the levels | met in both modes | func +43.3 / +10.5 ps, shift +2,277 / +10.5 ps | func +43.3 / +10.5 ps, shift +2,272 / +10.5 ps | `release-1.1.rst` |
| throughput | 8.0 symbols per lane and cycle | 8.0 | 8.0 | `release-1.1.rst` |
| latency, last subcarrier | at most 14 cycles | 10 | 10 | `release-1.1.rst` |
| cells, top | 9,500 planned, at most 19,000 | 9,412 synthesized | 9,685 synthesized; the ECO adds 247 to the layout | `eco1-layout.rst` |
| die area, top | at most 83,000 um2 | 81,478 um2 | 81,478 um2 | `release-1.1.rst` |
| ECO: cells added | at most 280 (estimate) | | 247 | `release-1.1.rst` |
| ECO: cells moved, removed | 0 | | 0 and 0 | `release-1.1.rst` |
| ECO: nets rerouted | at most 500 (estimate) | | 448 | `release-1.1.rst` |
| IR drop, top | at most 2.5% | 2.17% VDD, 2.39% VSS | 2.17% VDD, 2.39% VSS | `release-1.1.rst` |
| clock slew at TT | at most 60 ps | 35.5 ps | 38.1 ps | `release-1.1.rst` |
| `clk` port registers from the mean arrival | at most 30 ps | 7.1 ps at SS | 6.8 ps at SS | `eco1-layout.rst` |
| DRC | no error beyond a stock block's | 0 (167 of 833 windows) | 0 in each of four draws (340 of 833 windows) | `release-1.1.rst` |
| power, workload at TT | estimate | 156.2 mW | 156.2 mW | `release-1.1.rst` |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | `release-1.1.rst` |
| mutants | 85% and 70% | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20, and 4 of 4 planted in the new logic | `release-1.1.rst` |

Figures that rest on the SRAMs (their paths and power) are estimates, since
the macros' Liberty views are typical only.

## Closed and open

Closed in 1.1: the register and its tests, the ECO layout with its own
sign-off, and the corrections of the 1.0 hand-off (release naming and
digests, records for every figure, clock arrivals per clock and corner, the
bump pattern, three further DRC draws, `tx_out_valid` in the reset check,
the pass-through parasitics, the three worst paths, the tools' thread
count). `signoff/pending` is empty.

Open, with their reasons:

- The two new bench scenarios run as one entry, `+test=subcarrier`,
  because sign-off takes at most twelve runs. The exact cycle at which a
  `HOLD` change takes effect, a coefficient load or snapshot on a held tile
  and a core reset with the masks set are not tested (`runs/eco1-bench.rst`).
- The 1.0 bench's `registers` run probes 0x0014 as unmapped, so it fails on
  1.1 at that probe alone; the 1.1 bench probes 0x001C there.
- The frozen check takes the 1.0 database as its final DEF, because
  sign-off's reader does not take the router's newer database schema.
- A sparser bump pattern than the 25 um lattice exceeds the top's drop share
  (`runs/bump-pattern.rst`), so the chip must supply the lattice.
- Most of the 597 hold buffers on the pass-through's east segment are
  probably not needed (that segment keeps +69 ps of hold at FF); they stay,
  since 1.0 is frozen (`runs/pass-through-parasitics.rst`).
- Hold at the fast corner has 8.7 ps of margin at the top and 10.2 ps in the
  tile. The top's timing views derate the tile's model, whose arcs already
  carry the 5%, so paths from the tiles read up to about 15 ps pessimistic.
- At a release the tile's own bench does not count, and the tile's benches
  then catch 28 of 30 mutants.
- The top's DRC deck runs on a sampled fifth of the die's windows in each
  draw; four draws of the 1.1 GDS covered 340 of the 833 windows, and the
  other 493 are unchecked (`runs/release-1.1.rst`).
- The SRAM macros have no layout: the GDS holds them as empty named cells,
  and LVS takes them by their LEF pins.
- A slip of a whole pilot interval (16 cycles) is caught only at the next
  start-of-frame (review finding C4).

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
the synthesis, layout, simulation and equivalence tools that `tools/`
wraps (`tools/README.rst` lists them with their versions and which step
each runs), OpenROAD and KLayout for pictures and the GDS merge, Verilator,
Python 3 with pytest, and the ASAP7 platform of the installed flow scripts.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model tests of 1.0 and 1.1, the testbenches of 1.0 and 1.1 under sign-off, coverage and mutants of 1.0, the tile flow through placement with its floorplan check, the bad cases of the own checks, equivalence of the tile's netlist, the early sign-off of both levels, and the top's floorplan with its layout check |
| `make` | both levels of 1.0 to GDS, the ECO of 1.1, and the hand-off views of each (`doc/integration.rst` lists them) |
| `make signoff` | the whole sign-off of `xtc_tile`, `adair_xtc` and `adair_xtc_eco1`, the bump lists against the final DEFs, the worst paths of every signed session, and the project's own checks on both top layouts; `SIGNOFF_FLAGS=--release` for a release |
| `make checks`, `make eco_checks` | the own checks on 1.0 and on the ECO layout: scan shift, four-state reset, SLVT share, top and tile layout, flat timing |
| `make readback`, `make eco_readback` | each level's LEF, Liberty and GDS read back against its own netlist and parasitics |
| `make eco_drc_seeds` | the DRC deck on three further draws of the ECO's windows (`make -j 3`) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, release 1.0; `rtl/macros/` the SRAM models |
| `eco/` | the patch of release 1.1 and the ECO's patch module |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, release 1.0 |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stage scripts of both levels and of the ECO |
| `tools/` | everything that names the tools |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `tests/` | model tests and the checks' own cases |
