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
the slow corner) and 1.2 GHz (833 ps). One layout of each level is signed
off at both. Release 3.0 is a power recovery: new layouts of both levels
that draw at most 90% of release 2.0's logic power in sustained traffic,
with release 2.1's function and 2.0's abstract, so the chip takes it in
place of 2.1.

![Routed top level of release 3.0](runs/images/top-3.0.png)

The picture is the routed top of release 3.0 (`make top_picture_marked`):
the eight tiles in a row, the deskew SRAMs under them, and the register
port, pilot table and coefficient store in the west column, with the spare
groups in cyan. Above the tiles runs the north margin, 4.32 um wider than
2.0's since the 3.0 tile is that much lower. `runs/images/tile-3.0.png` shows the tile with its SLVT
cells in green, its spare cells in magenta and the four clock gates that
3.0 added ringed in red.

## Status

**Signed off: release 2.1**, at both grades (`runs/release-2.1.rst`). Its
hand-off is the commit `82d09a3`, whose files beyond the release run's
commit `d928406` feed no result (`runs/checks-2.1.rst`, run C21-1).

**Release 3.0 is not signed off.** Its release commit is the one titled
"Release 3.0: power recovery on a second base of both levels"
(`b1c73cc`). Its release run R-3.0b, one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout, gave SIGNOFF PASS for
`xtc_tile`, `xtc_tile_1200`, `adair_xtc` and `adair_xtc_1200` with their
power goals, and every own check passed except the read-back of the top's
SS views: at `scan_out` and `sym_out_valid` a view falls 46.9 ps short of
the top's own timing, 0.2 ps beyond its allowance of 46.7 ps (the clock
spread of 44.7 ps that the view's SDC states, plus 2 ps). The cause is not
yet traced (`runs/release-3.0.rst`, review row T3), and the miss stands
in `signoff/pending`. Run R-3.0c, the same command on the same commit on
another machine, rebuilt the same layouts and gave the same results.
Until a release run passes in full, release 2.1 above is the signed-off
one.

The first release run, R-3.0 (clean checkout of `e4e8e53`), failed the
tops' record check (the goal figure `own_power_mw` had no row), the top's
read-back (a fixed allowance of 45 ps under 3.0's clock spread of
46.2 ps) and the layout check of the routed tile (56.5% of the core
against a target of 53% that was not the specification's 58%); the
release commit mends all three, and the tile is now 4.32 um lower (review
rows T1 and T2 in `doc/design_review.rst`).

## Changes in 3.0 from 2.1

- Release 2.1's `STATUS.REFUSED` is part of the RTL, model, testbench and
  specification, and is synthesized with the register core, so the ECO's
  long wire in the cone of `response_error_q` is gone.
- The tile's lane sums each neighbor's complex products before its first
  register, so the lane registers 440 bits in its two lanes instead of
  1,056 at the same latency, and four new clock gates hold the registers
  that reload an unchanged value (LMS accumulators, coefficients in use,
  snapshot, read-back).
- The pass-through's middle segment crosses two channels with an inverter
  pair instead of a buffer in each (2,052 repeaters for 3,078).
- The last routing stage repairs hold to the hold uncertainty plus 2 ps,
  and pads no pass-through segment (2.0's west segment had 241 buffers).
- The top's routed layout is extracted with the kit's via resistances, so
  the flow reads the clocks as sign-off does, and `s_axi_aclk`'s delay is
  set on that reading.
- Spare cells are placed once and kept at both levels (FIXED, tie nets and
  spare flops held after the clock tree), and each top group holds room for
  a change the size of 2.1's (306 cells in 9 groups).
- The tile keeps 2.0's width and is 4.32 um lower, so that the smaller
  netlist lies at about the specification's 58% utilization; the top keeps
  2.0's outline, pins, pin order and layers (`make abstract_compare`). The tile's 1.2 GHz port
  budgets follow their derivation.
- Power is judged in the workload's traffic window in every configuration,
  with goals that bind the logic bar.

Every output port of the top gives release 2.1's value at every edge of
both clocks in every bench run (`make cycle_compare`).

## Targets and results

Release 3.0, from release run R-3.0b (tile DEF `b6aa6006`, top DEF
`6dea10f6`, the layouts that `make` builds), with its own flat timing and
SLVT share, and 2.0's figures from run R-2.0b and, for power, run P-2.0
(`runs/power-2.0.rst`). Slack is setup / hold in ps, setup at SS and hold
at FF; `runs/release-3.0.rst` has every mode and corner.

| target | required | 1.0625 GHz: 2.0 | 3.0 | 1.2 GHz: 2.0 | 3.0 |
|---|---|---|---|---|---|
| logic power, TT, traffic window | at most 90% of 2.0's | 91.506 mW | 74.479 mW (81.4%) | 103.339 mW | 84.095 mW (81.4%) |
| tile power, goal | 7.50 / 8.47 mW | 8.757 mW | 6.872 mW | 9.889 mW | 7.758 mW |
| top's own cells, goal | 22.35 / 25.24 mW | 21.451 mW | 19.503 mW | 24.230 mW | 22.030 mW |
| top, `clk` | 941 / 833 ps | +166.8 / +14.4 | +139.6 / +9.8 | +101.8 / +14.4 | +74.6 / +9.8 |
| tile, `clk` | 941 / 833 ps | +136.1 / +10.0 | +121.1 / +8.6 | +30.1 / +10.0 | +26.2 / +8.6 |
| flat timing, `func` | met | +133.9 / +10.3 | +129.4 / +9.3 | +25.9 / +10.3 | +21.4 / +9.3 |
| SLVT share, tile / top | at most 35% | 12.9% / 0% | 20.5% / 0% | same layout | same layout |
| cells synthesized, tile / top | estimate | 17,646 / 9,645 | 17,003 / 9,687 | same | same |
| throughput, latency | 8 symbols per lane and cycle, at most 14 cycles | 8.0, 10 | 8.0, 10 | 8.0, 10 | 8.0, 10 |
| abstract of the top | 2.0's | | equal | | equal |
| ports against 2.1's RTL | equal at every edge | | 12 of 12 runs | | same RTL |
| views read back | within the stated clock spread plus 2 ps | | SS outputs 0.2 ps beyond | | the same |

Figures that rest on the SRAMs (their paths and power) are estimates, since
the macros' Liberty views are typical only. Older releases' figures are in
their records: `runs/release-2.1.rst`, `runs/release-2.0.rst`,
`runs/release-1.1.rst` and `runs/release.rst` (1.0).

## Closed and open

Closed in 3.0:

- The logic's power in traffic is 81.4% of 2.0's at both grades, against a
  bar of 90% (`runs/power-2.0.rst` has the plan and its estimates).
- `REFUSED` is synthesized with the register core; the 2.1 ECO's 31 um wire
  on the cone of `response_error_q` is gone.
- The tile's 1.2 GHz budgets follow their derivation; the 1.2 GHz
  constraint files begin with their content.
- Spare cells of both levels stay where placement put them, FIXED, on their
  tie nets, with the spare flops on the clock tree; every top group holds
  room for a change the size of 2.1's. The spare check compares each final
  DEF with its placement DEF, and fails a used gate with a tied input or a
  used flop on no chain.
- The pass-through carries no padding hold buffers.
- The gap between the flow's and sign-off's clock readings is traced to
  the via resistance that the router's extraction leaves out; the top is
  now extracted with it, and `s_axi_aclk` is set on that reading.
- The 1.0 tile's leakage is measured (7.48 uW at TT; `runs/checks-2.1.rst`).

Open, with their reasons:

- The tile's SLVT share is 20.5% (limit 35%, 12.9% in 2.0), because the
  lane's first stage is deeper. A lighter split of the lane's sum drew
  0.11 mW more a tile on 2.0's outline, so it was not taken.
- Hold at FF is +9.8 ps at the top and +8.6 ps in the tile, whose hold
  repair keeps a margin of 10 ps (a margin of 5 ps saved 22 of 486 hold
  buffers).
- The top's hold buffers on symbol inputs (about 1,500) follow from the
  input hold budget of 0 ps from the mean arrival; they were not reduced.
- Sign-off takes at most twelve bench runs, so `slip` and `skew` run as one
  entry, `+test=slip +then=skew`.
- The views are pessimistic at outputs against each level's own timing by
  about the early to late spread of the clock at the port registers, since
  their SDC captures at the early arrival for setup and the late one for
  hold (`doc/integration.rst`). The read-back allows each view the largest
  spread that its SDC states plus 2 ps, so ports of `s_axi_aclk`, whose
  spread is smaller, get a few ps more than their own. In R-3.0b the top's
  SS view fell 2.2 ps beyond its spread at `scan_out` and `sym_out_valid`
  (1.6 ps in 2.0 and R-3.0), so the read-back failed; what bounds the
  excess is not yet traced. The miss stands in `signoff/pending`.
- DRC draws cover a sampled fifth of the top's 833 windows each.
- Where all eight subcarriers carry the start-of-frame sampled at the edge
  at which a mismatch enters the deskew output register, each FIFO keeps
  that word in its SRAM, and every word then leaves one cycle later (11
  cycles, within the 14 allowed) until the next cycle in which no
  subcarrier has a valid word, or the next restart, while the model
  gives 10. A directed simulation of the RTL and the model shows it;
  whether a bench run drives the case was not checked
  (`runs/release-3.0.rst`).
- From release 1.1: the exact cycle at which a `HOLD` change takes effect,
  a coefficient load or snapshot on a held tile and a core reset with the
  masks set are not tested (`runs/eco1-bench.rst`); a sparser bump pattern
  than the 25 um lattice exceeds the top's drop share
  (`runs/bump-pattern.rst`); at a release the tile's own bench does not
  count, and the tile's benches then catch 28 of 30 mutants; the SRAM
  macros have no layout; a slip of a whole pilot interval is caught only at
  the next start-of-frame (review finding C4).

## Older releases

| release | commit | record | rebuild |
|---|---|---|---|
| 2.1 | hand-off `82d09a3`, signed off as `d928406` | `runs/release-2.1.rst` | `git worktree add ../adair-xtc-2.1 d928406 && cd ../adair-xtc-2.1 && make signoff` |
| 2.0 | `0f663a3` | `runs/release-2.0.rst` | the same at `0f663a3`; on main, `make power20_layouts` rebuilds 2.0's layouts from 2.1's tree and checks their digests |
| 1.1 | `8921331` | `runs/release-1.1.rst` | the same at `8921331`; on main, `make baseline_layouts` |
| 1.0 | `cbff7e3` | `runs/release.rst` | the same at `cbff7e3` |

At an older commit `make signoff` compares the project with today's locked
files, whose testbench is release 2.1's, so its lock check fails there
before 2.1; the layouts and their figures are unchanged.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
the synthesis, layout, simulation and equivalence tools that `tools/`
wraps (`tools/README.rst` lists them with their versions and which step
each runs), OpenROAD for the top's extraction and the pictures, KLayout for
the GDS merge, Verilator, Python 3 with pytest, ImageMagick for the
pictures, and the ASAP7 platform of the installed flow scripts.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model tests, the testbench under sign-off at both grades, the cycle comparison with release 2.1's RTL, coverage and mutants, the tile flow through placement with its floorplan check, the bad cases of the own checks, equivalence of the tile's netlist, the early sign-off of both levels, and the top's floorplan with its layout check |
| `make` | both levels to GDS, and the hand-off views of each (`doc/integration.rst` lists them) |
| `make signoff` | sign-off of `xtc_tile`, `xtc_tile_1200`, `adair_xtc` and `adair_xtc_1200`, the bump lists against the final DEF, the tables from sign-off's reports (timing, clocks, power against 2.0), the own checks, the spare check, the read-back of the views, the cycle comparison, the abstract against 2.0's and three further DRC draws of the top; `SIGNOFF_FLAGS=--release` for a release |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, top and tile layout, flat timing in the modes of both grades, the derate on paths out of and into the tiles |
| `make spare_check` | the spare cells of both levels on their final DEFs against their placement |
| `make cycle_compare` | every bench run on release 2.1's RTL and on this tree's, every output port compared at every edge |
| `make power_tables` | power by level, kind and unit at both grades from sign-off's reports, against 2.0's (`runs/power-2.0.json`) |
| `make power20_signoff power20_tables` | release 2.0's layouts rebuilt and measured in the traffic window, the baseline (`runs/power-2.0.rst`) |
| `make readback` | each level's LEF, Liberty and GDS read back against its own netlist and parasitics |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels; `rtl/macros/` the SRAM models |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, release 2.1's, locked |
| `constraints/` | SDC by level, mode and grade |
| `flow/` | layout stage scripts of both levels |
| `tools/` | everything that names the tools |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `tests/` | model tests and the checks' own cases |
