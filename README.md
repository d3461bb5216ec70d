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
signed off at both. Release 2.1 adds the sticky flag `STATUS.REFUSED` to
the 2.0 top as a change in its metal layers alone, on eleven of the spare
cells that 2.0 placed for such changes.

![Routed top level of release 2.1](runs/images/top-2.1.png)

The picture is the routed top of release 2.1 (`make eco_picture`): the
eight tiles in a row, the deskew SRAMs under them, and the register port,
pilot table and coefficient store in the west column. The spare groups are
marked in cyan, and the spare cells that 2.1 uses, beside the register
core, in red. `runs/images/tile-2.0.png` shows the tile with its SLVT cells
in green and its spare cells in magenta.

## Status

**Signed off: release 2.1**, the commit "Sign-off records of both ECO
configurations (runs/signoff.csv, from their first whole runs, both SIGNOFF
PASS), the rows of release 1.1's ECO removed; make signoff runs the four
top configurations side by side and the DRC draws, own checks and
read-backs together; stamps and settings use a temporary file of their
own, so makes side by side no longer race on them" (`d928406`), at both
grades (`runs/release-2.1.rst`). One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit with an empty build folder (run R-2.1)
gave SIGNOFF PASS for `xtc_tile`, `xtc_tile_1200`, `adair_xtc`,
`adair_xtc_1200`, `adair_xtc_eco2` and `adair_xtc_eco2_1200`, rebuilt the
2.0 layouts with the digests of R-2.0b, and every own check in it passed on
both releases, with the read-back of their views and three further DRC
draws of each top. The commits after it up to its record add records only.

**In progress: release 3.0**, a power recovery on a second base of both
levels. Its first step folds 2.1's function into `rtl/`, `model/`, `tb/`,
the specification and the interface: `STATUS.REFUSED` is now synthesized
with the register core, and `eco/`, the ECO's scripts and the 2.1
configurations have left this tree. From here on `make` builds new layouts
from these sources, and they are not signed off. Release 2.1 rebuilds from
its release commit (`git checkout d928406 && make signoff`), as 1.0, 1.1
and 2.0 do from theirs.

Release 2.0 stays signed off as before:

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
on the released GDS, and the read-back of both levels' hand-off views.
Later commits add release 2.1 and leave the 2.0 layouts as they were, to
the byte; only the hand-off SDC files of both levels lose a comment line at
their head.

Changed in 2.1 from 2.0: `STATUS` bit 4, `REFUSED`, set where the core
answers a `COMMAND` write with SLVERR, cleared by writing 1 or by `rst_n`
(`doc/interface.rst` as patched by `eco/doc.patch`, and the integration
notes). The RTL, model, testbench and interface changes stand as patches in
`eco/`, applied by `make` to a copy in the build folder, so `rtl/` and
`tb/` stay 2.0's. The change is mapped cell by cell onto eleven spare cells
of the group `west` (`eco/refused.map`), and routed as 25 nets on the final
2.0 database: no cell added, moved, removed or resized, pins, outline, grid
and clock tree unchanged (sign-off's frozen check). Scan chain 64 holds the
used flop and is one flop longer, so its output is inverted against 2.0's.
The tile is 2.0's.

Changed in 2.0 from 1.1: a new layout of each level on the 1.0 outline, with
constraints by level, mode and grade from one set of figures in
`constraints/grades.sdc`. The top is synthesized and laid out against the
1.2 GHz constraints. The tile keeps the 1.0 netlist byte for byte,
synthesized at the 1.0625 GHz grade, and its layout reaches 1.2 GHz with
SLVT on the critical cones (12.9% of its cells, the top none). The 1.2 GHz
netlist also fits the 1.0 outline, but ended 2.3% larger at global route
for no useful slack (`runs/tile-2.0.rst`). The SLVT puts the tile's leakage
at 0.025 mW at TT, which 1.0's records do not give for comparison. Also
new: spare cells in both levels with a hand-off list, tile views with the
derate in their check arcs only, denser top memory straps and tile edge
straps, the `s_axi_aclk` delay chain sized again on extracted wires, and
pass-through hold buffers placed by the repair on extracted wires.
`s_axi_aclk` now reaches its registers 9.7 ps before `clk` at SS and
13.0 ps before at FF (0.8 ps after at FF in 1.x), because the chain moves
in whole buffers and the flow's extraction reads the two clocks closer
than sign-off's (`runs/top-2.0.rst`). The RTL,
testbench and model are release 1.1's; no register was retimed.

Release 1.1 is the commit "Release 1.1, signed off from this commit: the
ECO's sources and reference netlist built by make" (`runs/release-1.1.rst`);
release 1.0 is "Release 1.0: README with the recorded figures of both
levels; integration notes refreshed" (`runs/release.rst`).

**Rebuilding releases 1.0, 1.1 and 2.0.** `make` on main builds both 2.0
layouts first, byte for byte those of release run R-2.0b (final DEF digests
`9d49f9e7` for the tile and `ea65a014` for the top), and then the 2.1 ECO
on the top's final database; 2.0's own commit is `0f663a3`. Releases 1.0
and 1.1 build from their release commits alone, with an empty build folder:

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

Release 2.1, the top after the ECO, run R-2.1 (`runs/release-2.1.rst`,
whose sign-off tables equal those of the development runs W-E1062 and
W-E1200); the tile is 2.0's. Slack is setup / hold in ps at
SS unless stated; hold is judged at FF.

| target | 1.0625 GHz: required | measured | 1.2 GHz: required | measured |
|---|---|---|---|---|
| top, `clk` | 941 ps | +166.0 / +14.4 at FF | 833 ps | +71.0 / +14.4 at FF |
| flat timing, `func` | met | +133.9 / +10.3 at FF | met | +25.9 / +10.3 at FF |
| shift mode | 4 ns | +2,291.6 / +14.4 at FF | 4 ns | same layout and constraints |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | 0 | 0, 0, 0, 0 |
| nets rerouted | 25 (estimate) | 25 | 25 | 25 |
| spare cells used | group `west`, then the next group | 11 of `west`'s 24 | same | same |
| IR drop, top, VDD / VSS | at most 2.5% | 1.731% / 1.989% | at most 2.75% | 1.955% / 2.246% |
| power at TT, workload | estimate | 156.98 mW | estimate | 177.35 mW |
| coverage, lines and branches | 90% | 100% and 100% | 90% | 100% and 100% |
| mutants | 85% and 70% | 29 of 30 and 20 of 20, and 5 of 5 planted in the new logic | same | 29 of 30 and 20 of 20 |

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

Open in 2.1, with their reasons:

- The 2.0 testbench fails on the 2.1 RTL in its `conflicts` run, which
  reads `STATUS` after a refused command and expects bit 4 clear, so the
  ECO's configurations run the patched testbench (`eco/tb.patch`).
- Sign-off takes at most twelve bench runs, so the 2.1 configurations run
  `slip` and `skew` as one entry, `+test=slip +then=skew`.
- The change put a 31 um wire on the output of the NAND2 that feeds
  `response_error_q`, whose slack at 833 ps and SS fell from +122.1 to
  +71.0 ps and is now the worst of the top. A spare buffer of the group
  could isolate it in a later change.
- The group `west` has no `NOR2x1`, `AND2x2` or `OR2x2` left; a further
  change near the register core takes them from the feeder column groups,
  the nearest about 47 um away, or adds cells.
- The tile's 1.2 GHz port budgets are 13 to 21 ps kinder than their written
  derivation. The 2.0 tile meets the derived ones with +76.1 ps or more
  (`make tile_budget_derived`), but the constraints and the configuration
  are to be corrected with the next base layout.
- The tile's 188 spare cells are PLACED, not FIXED, and the spare flops of
  both levels and the top's tie nets are not dont_touch (`make
  spare_check`); a next base layout must fix them.
- The 1.2 GHz constraint files open with a summary line; they are inputs of
  the layout stages by content and stay as they are until the next base
  layout.
- The views are pessimistic at outputs against each level's own timing by
  about the early to late spread of the clock at the register that the
  port budgets count from (43.2 ps for the top's `clk` at SS), because
  their SDC captures at the early arrival for setup and the late one for
  hold (`doc/integration.rst`). The read-back measured up to 44.8 ps at the
  top's `sym_out_*` at SS in 2.0 and allows 45 ps.
- DRC draws cover a sampled fifth of the top's 833 windows each.
- Hold at FF has +10.0 ps of margin in the tile and +14.4 ps at the top
  (`s_axi_wdata[14]` into the register port).
- The west pass-through segment holds 241 hold buffers that the 2.0 ECO
  stage's repair put in as padding, with +29.3 ps of hold at FF.
- `s_axi_aclk` leads `clk` by about 10 ps at SS and 13 ps at FF; the
  difference between the flow's reading and sign-off's was not traced.
- The 1.0 tile's leakage was never recorded, so 2.0's cannot be compared
  with it.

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
| `make signoff` | the whole sign-off of `xtc_tile`, `xtc_tile_1200`, `adair_xtc`, and `adair_xtc_1200` on those layouts, the bump lists against the final DEFs, the tables from sign-off's reports, the project's own checks, three further DRC draws of each top and the read-back of the views; `SIGNOFF_FLAGS=--release` for a release |
| `make spare_check` | the spare cells of both levels on their final DEFs |
| `make tile_budget_derived` | sign-off's timing of the 2.0 tile with the 1.2 GHz port budgets as derived |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, top and tile layout, flat timing in the modes of both grades, the derate on paths out of and into the tiles |
| `make tile_derate` | the top with the tile's views at SS, TT and FF in both functional modes: the tile's arc derated once on the worst setup and hold path out of a tile, and its check arcs not derated again |
| `make readback` | each level's LEF, Liberty and GDS read back against its own netlist and parasitics |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, with release 2.1's function; `rtl/macros/` the SRAM models |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, release 2.1's |
| `constraints/` | SDC by level, mode and grade |
| `flow/` | layout stage scripts of both levels |
| `tools/` | everything that names the tools |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `tests/` | model tests and the checks' own cases |
