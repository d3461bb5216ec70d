# Adair-XTC

Adair-XTC is the subcarrier crosstalk canceller of an 800G coherent receiver
DSP, delivered as a hard macro in ASAP7. It aligns the eight
dual-polarization subcarrier streams of one receiver slice in SRAM FIFOs,
subtracts from each subcarrier the leakage of its two neighbors in one of
eight canceller tiles, adapts the tiles' coefficients by LMS on QPSK pilots,
and carries the transmit path's 512-bit bus across its footprint in two
register stages. It is configured over AXI4-Lite. The tile (`xtc_tile`) is
hardened once and placed eight times in the top (`adair_xtc`), which also
holds the deskew, feeders, pilot sequencer, coefficient store, register
port and ten SRAMs.

The block comes in two speed grades on one footprint: 1.0625 GHz (941 ps at
the slow corner), the grade of releases 1.0 and 1.1, and 1.2 GHz (833 ps).
Release 2.0 is one new layout of each level, built for the faster grade and
signed off at both.

![Routed top level](runs/images/adair_xtc_routed.png)

The picture is the routed top of release 1.0: the eight tiles in a row, the
pass-through on M6 over them, the deskew SRAMs in the south strip, and the
register port, pilot table and coefficient store in the west column.

## Status

**Signed off: release 2.0**, the commit "Views' SDC derates the timing
model's plain delay arcs once instead of holding them at 1.0, which made
the top's SS view 3.0 ps optimistic at scan_out[72]: make readback now
passes all 16 level, mode and corner results; make tile_derate shows the
tile's arc derated once (1.05 late, 0.95 early) on the worst path out of a
tile and the check arcs not derated again at SS, TT and FF, with bad cases;
make signoff runs the read-back; the pins read-back no longer overwrites
the parent netlist when run alone", at both grades
(`runs/release-2.0.rst`). One `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit with an empty build folder (run R-2.0b) gave
SIGNOFF PASS for `xtc_tile`, `xtc_tile_1200`, `adair_xtc` and
`adair_xtc_1200`, and every own check in it passed: scan shift, reset
simulation, SLVT share, tile and top layout, spare cells, flat timing at
both grades, the derate on paths through the tiles, three further DRC draws
on the released GDS, and the read-back of both levels' hand-off views. The
commits after it add records only.

Changed from 1.1: a new layout of each level on the 1.0 outline, built
against the 1.2 GHz constraints (constraints by level, mode and grade from
one set of figures in `constraints/grades.sdc`); SLVT on the tile's
critical cones (12.9% of its cells, the top none); spare cells in both
levels with a hand-off list; tile views with the derate in their check arcs
only; denser top memory straps and tile edge straps; `s_axi_aclk` matched to
`clk`; pass-through hold buffers sized on extracted wires. The RTL,
testbench and model are release 1.1's; no register was retimed.

Release 1.1 is the commit "Release 1.1, signed off from this commit: the
ECO's sources and reference netlist built by make" (`runs/release-1.1.rst`);
release 1.0 is "Release 1.0: README with the recorded figures of both
levels; integration notes refreshed" (`runs/release.rst`).

**Rebuilding releases 1.0 and 1.1.** Each release builds from its release
commit alone, with an empty build folder:

    git worktree add ../adair-xtc-1.1 8921331   # release 1.1 (1.0: cbff7e3)
    cd ../adair-xtc-1.1 && make

At release 1.1's commit, `make` builds both levels of 1.0 and then the ECO
of 1.1 on the top's final 1.0 database; the ECO's scripts are not on main,
because main has no 1.0 database to apply them to. `make signoff` at those
commits compares the project with the locked files of today, whose
testbench is release 1.1's, so its lock check fails there; the layouts and
their figures are unchanged. `make baseline_1200` on main exports release
1.1's commit into `build/baseline`, builds its layouts there and checks
their digests against the release's (`runs/baseline-1200.rst`).

## Targets and results

Release 2.0, run R-2.0b (`runs/release-2.0.rst`). Slack is setup / hold in
ps at SS unless stated; hold is judged at FF.

| target | 1.0625 GHz: required | measured | 1.2 GHz: required | measured |
|---|---|---|---|---|
| top, `clk` | 941 ps | +166.8 / +14.4 at FF | 833 ps | +101.8 / +14.4 at FF |
| tile, `clk` | 941 ps | +136.1 / +10.0 at FF | 833 ps | +30.1 / +10.0 at FF |
| flat timing | met | +133.9 / +10.3 at FF | met | +25.9 / +10.3 at FF |
| shift mode | 4 ns | +2,292.4 / +14.4 at FF | 4 ns | same layout and constraints |
| IR drop, tile, VDD / VSS | at most 0.5% | 0.130% / 0.166% | at most 0.25% | 0.147% / 0.187% |
| IR drop, top, VDD / VSS | at most 2.5% | 1.731% / 1.989% | at most 2.75% | 1.955% / 2.246% |
| power at TT, workload | estimate | 156.98 mW | estimate | 177.35 mW |
| SLVT share, tile / top | at most 35% | 12.9% / 0% | at most 35% | 12.9% / 0% |
| die area, tile / top | 5,300 / 83,000 um2 | 5,168 / 81,478 um2 | same | same |
| DRC | no error beyond a stock block's | 0 in each of four draws (338 of 833 windows) | same | same GDS |
| throughput, latency | 8 symbols per lane and cycle, at most 14 cycles | 8.0, 10 | same | same |

The release 1.1 figures follow.

These are the figures of the signed-off release 1.1 at the 1.0625 GHz grade.
They come from the sign-off of release 1.1 (runs R-1.1a and R-1.1b, which agree,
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

Release 2.0 is signed off at both grades, its views are read back, and
`signoff/pending` is empty. Open in 2.0:

- The views are pessimistic at outputs against each level's own timing by
  up to the early to late spread of the clock at the register that the port
  budgets count from (44.8 ps at the top's `sym_out_*` at SS), because
  their SDC captures at the early arrival for setup and the late one for
  hold (`doc/integration.rst`). The read-back allows 45 ps there, so it has
  0.2 ps to spare.
- The tile's spare cells are PLACED, not FIXED, so the detailed placer
  legalizes them; the top's are FIXED.
- DRC draws of the released GDS covered 338 of the top's 833 windows; 495
  were not checked.
- Hold at FF has +10.0 ps of margin in the tile and +14.4 ps at the top.
- Two scripts list path classes (`checks/path_classes.py` for the baseline,
  `flow/top/path_classes.py` for the top's sessions); they overlap.

Open from release 1.1, with their reasons:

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
| `make ci` | the test command (`.ci/run` calls it): model tests, the testbench under sign-off at both grades, coverage and mutants, the tile flow through placement with its floorplan check, the bad cases of the own checks, equivalence of the tile's netlist, the early sign-off of both levels, and the top's floorplan with its layout check |
| `make` | both levels to GDS for the 1.2 GHz grade, and the hand-off views of each (`doc/integration.rst` lists them) |
| `make signoff` | the whole sign-off of `xtc_tile`, `xtc_tile_1200`, `adair_xtc` and `adair_xtc_1200` on those layouts, the bump list against the final DEF, the project's own checks, three further DRC draws and the read-back of the views; `SIGNOFF_FLAGS=--release` for a release |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, top and tile layout, flat timing in the modes of both grades, the derate on paths out of and into the tiles |
| `make tile_derate` | the top with the tile's views at SS, TT and FF in both functional modes: the tile's arc derated once on the worst setup and hold path out of a tile, and its check arcs not derated again |
| `make readback` | each level's LEF, Liberty and GDS read back against its own netlist and parasitics |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, release 1.1; `rtl/macros/` the SRAM models |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, release 1.1 |
| `constraints/` | SDC by level, mode and grade |
| `flow/` | layout stage scripts of both levels |
| `tools/` | everything that names the tools |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `tests/` | model tests and the checks' own cases |
