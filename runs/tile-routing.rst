Tile from placement to sign-off
===============================

The tile was taken from its placed database through the clock tree, routing,
fill, GDS merge and views, and then through the whole sign-off. The stages
time SS and FF together, with 5% derates, 30 ps of setup and 8 ps of hold
uncertainty, and repair margins of 10 ps. Detailed routing runs on 8 threads,
every other stage on 4; the flow from floorplan to views takes about two
minutes.

==== ===================== ============= ==== ============ ========= ============ =================
run  stage reached         WNS ps        TNS  hold ps      overflow  DRC          area um2 / util
==== ===================== ============= ==== ============ ========= ============ =================
R1   detailed route, stop  GR +35.8      0    GR +10.0     0         160 (V4 cut) 2,981 / 61.7%
R2   final check, fail     GR +27.8      0    GR +10.1     0         0            2,982 / 61.7%
R3   sign-off slack        +47.7         0    +10.2        0         0            2,927 / 60.6%
R5   whole sign-off        +41.4         0    +9.6         0         0            2,951 / 61.1%
R7   whole sign-off        +40.1         0    +8.8 (FF)    0         0            2,924 / 60.5%
==== ===================== ============= ==== ============ ========= ============ =================

GR marks the stage's own figures on global routes; the others are
sign-off's, with extracted parasitics. R7 is the layout in the tree now.

R1: grid vias against the rails
-------------------------------

The router closed its own first violations and left 160 cut-spacing markers,
all on V4 and on VSS in the grid (``tools/logs/tile-1.0-routing.log``).

M4 straps snap to the 48 nm track grid, and 5.4 um is not a whole number of
tracks, so every other strap landed 36 nm from a rail, and its V4 cut stood
24 nm from the rail's own (rule 34 nm). The M4 pitch is now 4.32 um (eight
rows, 90 tracks) with an offset that puts every strap half-way between two
rails.

R2: hold buffers over the utilization margin
--------------------------------------------

Routing was clean, but the floorplan check failed on utilization: 61.7%
against 58 +- 3. Hold repair had added 895 buffers, almost all on input-port
paths, because the input budgets count from the mean clock arrival with a
hold bound of 0, and the 5% derate on about 200 ps of latency asks for 40 to
60 ps at SS. The kit's delay cells are now allowed for hold repair only: 647
delay cells took the place of 895 buffers, 60.6%.

R3: ports without a buffer
--------------------------

::

    fail port_buffers: 13 ports meet logic with no buffer or pad between:
    coef_in_valid, coef_snap, own_pilot[0], own_pilot[1], own_sof and 8 more

The clock-tree stage now puts a ``BUFx2`` on every port first.

R5: scan port drivers and IR drop
---------------------------------

::

    fail drivers: 8 nets with drivers that can fight ...: scan_out[0], scan_out[1], ...
    fail drop/VDD: 0.61171 % (at most 0.5), 4.28 mV at _31245_ (38.799, 69.93)
    fail drop/VSS: 0.61743 % (at most 0.5), 4.32 mV at _27722_ (44.226, 75.06)

Synthesis ties each ``scan_out`` low through a buffer. The stitcher moved the
ports to the chain ends but left those buffers, whose nets kept the ports'
names, so the final netlist gave each port a second driver. The stitcher now
removes them.

The worst drops were next to leaf buffers of the clock tree, half-way
between two M5 straps, with up to 34 uA on one M1 rail. M2 followpins on the
rails, joined to M1 and to the M5 straps, brought the drop to 0.19% (VDD)
and 0.22% (VSS).

R7: result
----------

The tree builder put in 182 clock buffers and estimated a latency of 184.8
to 197.1 ps, 12.3 ps of skew and at most 49.9 ps of slew at a register
(``tools/logs/tile-1.0-routing.log``). Global routing had no overflow (M3
the fullest at 28.8%), so no layer adjustment was made, and no violation was
left for an ECO stage.

=============== ===========================================================
setup           func SS +40.1 ps, TT +185.8 ps, FF +223.4 ps; shift SS +2,506 ps
hold            func SS +21.2 ps, TT +14.9 ps, FF +8.8 ps; shift the same
clocks          slew 34.5 ps at TT; port registers within 8.2 ps of the mean arrival
routing         0 violations, 0 opens, 0 shorts, nothing above M5
IR drop         0.194% VDD, 0.220% VSS
DRC and LVS     nothing beyond the stock rules; every pin traced
power           6.75 mW at TT on the workload
cells           19,320 logic cells (12,969 RVT, 6,351 LVT), 1,026 taps
=============== ===========================================================

In that run the bench and gate-level checks failed on four runs whose
expectation of the register port's ready outputs was older than the
interface; the bench was corrected and those runs pass. A later whole run,
recorded in ``runs/signoff.csv``, passed every check but mutants, which
could not build while the bench was being extended.

Open
----

* The kit's FF view of XOR2 and XNOR2 has arcs that the SS view lacks, so
  with both corners in one session the flow's hold repair saw those paths at
  SS only. Sign-off times each corner alone and found hold met at FF.
* The three SPEF views come from one extraction, since the kit has one set of
  RC rules.
* Routed utilization is 60.5%, half a point inside the check's margin.
