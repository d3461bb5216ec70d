Release 2.1
===========

Release 2.1 adds the sticky flag ``STATUS.REFUSED`` to the register core
as a change in the metal layers of the signed-off 2.0 top. The chip's
register bridge posts writes and drops their responses, so firmware never
sees the SLVERR that answers a refused ``COMMAND`` write. The flag is set
at the edge where the core registers that SLVERR, for an unknown operation
or a write while ``BUSY`` is set, and a ``STATUS`` write with bit 4 set
clears it. The tile's layout, netlist and sign-off are release 2.0's, and
so are its views, but for the SDC files (Views against 2.0, below).

The RTL, model, testbench and interface changes stand as patches in
``eco/`` (``rtl.patch``, ``model.patch``, ``tb.patch``, ``doc.patch``),
which ``make`` applies to a copy of ``rtl/``, ``tb/``, ``model/`` and
``doc/`` in ``build/adair_xtc_eco2/src``. ``rtl/`` and ``tb/`` stay
release 2.0's, so that ``make`` rebuilds both 2.0 layouts byte for byte
before the ECO.

The change
----------

The patched RTL adds ``refused_q`` to ``xtc_register_core``, beside
``overflow_q`` and ``misalign_q``::

    if (!core_rst_n) begin
      refused_q <= 1'b0;
    end else begin
      refused_q <= (register_done && command_refused) ||
                   (refused_q && !(register_write && request_status && request_wdata[4]));
    end

and ORs ``request_status && refused_q`` into bit 4 of the register read
data after the register selection. The register decodes are one-hot in
every reachable state, but equivalence compares every state, so the read
term is written after the selection in the RTL as it is in the layout.

Synthesis had folded the refusal into the cone of ``response_error_q``:
its next state is one AO332 cell whose second product is ``register_done``
and ``command_write`` and ``store_busy | !command_known``, and each of the
three is a net of the 2.0 netlist. The clear term uses the decode of
``register_write && request_status`` that clears ``OVERFLOW`` and
``MISALIGN``, and ``request_wdata[4]`` as a true-polarity net. The reset is
the active-high ``core_rst_n`` buffer that resets ``OVERFLOW``. Every
output of a spare flop and of the request registers is inverted, so the
terms are built from NOR2 and NAND2 cells.

Eleven cells of the spare group ``west`` beside the register core hold the
change, and no other group is used. The map is ``eco/refused.map``, one
pin a line; nets named ``refused_*`` are new and every other net is 2.0's.

===================== ========= ======================================== ==========================================
spare cell            function  inputs                                   output
===================== ========= ======================================== ==========================================
``nand2x1_1``         NAND2     ``_06633_`` (``command_write``),          ``refused_command_n``
                                ``_09714_`` (``store_busy | !known``)
``nor2x1_1``          NOR2      ``net5442`` (``!register_done``),        ``refused_set``
                                ``refused_command_n``
``nand2x1_2``         NAND2     ``_09742_`` (``register_write &&          ``refused_clear_n``
                                request_status``), ``net990``
                                (``request_wdata[4]``)
``invx2_2``           INV       ``refused_clear_n``                      ``refused_clear``
``nor2x1_2``          NOR2      ``refused_n``, ``refused_clear``         ``refused_keep``
``nor2x1_3``          NOR2      ``refused_set``, ``refused_keep``        ``refused_hold_n``
``nor2x1_4``          NOR2      ``net5547`` (``!core_rst_n``),           ``refused_next``
                                ``refused_hold_n``
``sdfhx1_0``          SDFHx1    D ``refused_next``, SE ``net6492``       QN ``refused_n``
                                (``scan_en``), SI ``_00039_``, CLK
                                ``clknet_leaf_1_clk_column_west`` (kept)
``nor2x1_0``          NOR2      ``net259`` (``!request_status``),        ``refused_status``
                                ``refused_n``
``and2x2_0``          AND2      ``net5475`` (``register_done``),         ``refused_read``
                                ``refused_status``
``or2x2_0``           OR2       ``_06299_`` (the 2.0 next state of       ``refused_rdata4``, now at the D pin of
                                ``response_rdata_q[4]``),                ``response_rdata_q[4]``
                                ``refused_read``
===================== ========= ======================================== ==========================================

The cells are ``spare_west_*``. ``_00039_`` is the QN of
``response_rdata_q[4]``, which fed the scan input of
``u_coef_store.assembly_q[5]``; the used flop now stands between the two on
chain 64, and ``refused_n`` drives ``assembly_q[5]``'s scan input. The group
keeps 3 ``SDFHx1``, 3 ``INVx2``, 4 ``BUFx2`` and 3 ``NAND2x1`` free, and no
``NOR2x1``, ``AND2x2`` or ``OR2x2``.

Frozen check
------------

``flow/eco/spares.tcl`` runs on the top's final 2.0 database as a stage of
its own (``make eco_route``). It binds the pins of the map, takes the wires
off every net that gained or lost a pin, routes those nets again
incrementally, and fails if any cell changed its master, place, orientation
or placement status. Of 127,995 cells none changed. The router finished the
25 nets with no violation in its second pass. The stage writes the chain
list with the used flop after ``response_rdata_q[4]`` and the list of the
routed nets.

Sign-off's frozen check compares the ECO's DEF with the 2.0 final DEF. It
keeps base layers (every cell, fill and spares included, in its place),
clock tree, ports, pins, pin order and outline, and the wires of M8, M9 and
their vias, and needed no exception.

=============== ====== ==========================================================
figure          goal   W-E1062 and W-E1200
=============== ====== ==========================================================
cells added     0      0
cells removed   0      0
cells moved     0      0
cells resized   0      0
nets rerouted   25     25: the 11 new nets, 11 nets of 2.0 that gained or lost a
                       pin, and the three tie nets of ``west``
=============== ====== ==========================================================

Development sign-off
--------------------

The first whole sign-off of the ECO ran on the layout in ``build/adair_xtc_eco2``
(runs W-E1062 and W-E1200, ``signoff run signoff/adair_xtc_eco2.toml`` and
``adair_xtc_eco2_1200.toml`` with ``-j 6 --record``, side by side). This
record first dated them 2026-12-23 from 23:20, which is later than commit
``d928406`` (2026-12-23 00:31), the commit that holds their rows. Their
sign-off folders in the working build show that both started on 2026-12-22
at 23:20 and that W-E1200 ended at 00:17 and W-E1062 at 00:31 on
2026-12-23, 19 s before that commit. Both gave SIGNOFF PASS, and wrote the
ECO's rows of ``runs/signoff.csv``::

    SIGNOFF PASS adair_xtc_eco2: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS adair_xtc_eco2_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

Equivalence proved 3,699 of 3,699 registers' next states, 970 outputs and
2,870 macro inputs of the ECO's netlist equal to the patched RTL
resynthesized (``make synth-eco``), with ``scan_en`` at 0, and the RTL check
passed on the same netlist. The patched testbench passed its 12 entries at
both grades. Coverage of the patched RTL is 556 of 556 lines and 185 of 185
branches, and the mutants are 29 of 30 and 20 of 20, the bars of 2.0. The
five planted faults of the new logic (``tests/faults/refused_*.patch``) were
each caught by the bench, three by ``refused`` and two by ``conflicts``.

The locked 2.0 testbench, run on the patched RTL, fails in ``conflicts``
alone: its command while another runs is refused, and the ``STATUS`` polls
that follow read 0x19 (``ALIGNED``, ``BUSY``, ``REFUSED``), which its model
rejects. ``registers`` also refuses two commands, but writes 0xFFFFFFFF to
``STATUS``, which clears the flag, before it reads ``STATUS`` again. The
ECO's configurations therefore run the patched testbench. This was first
stated without a run. Run C21-3 (``runs/checks-2.1.rst``) repeats it, with
15 of 16 bench items passing and ``conflicts`` failing at edge 5745 on a
``STATUS`` read of 0x19.

Before and after
----------------

2.0 is release run R-2.0b, 2.1 runs W-E1062 and W-E1200, from ``make
release_tables`` (``checks/release_tables.py``). Slack in ps, setup / hold:

============ ======= ============ ================ ================ ================
grade        layout  mode         SS               TT               FF
============ ======= ============ ================ ================ ================
1.0625 GHz   2.0     func         +166.8 / +44.4   +258.4 / +24.5   +303.3 / +14.4
1.0625 GHz   2.1     func         +166.0 / +44.4   +257.9 / +24.5   +303.3 / +14.4
1.2 GHz      2.0     func         +101.8 / +44.4   +203.4 / +24.5   +248.3 / +14.4
1.2 GHz      2.1     func         +71.0 / +44.4    +202.9 / +24.5   +248.3 / +14.4
both         2.0     shift        +2,292.4 / +44.4 +2,500.5 / +24.5 +2,615.7 / +14.4
both         2.1     shift        +2,291.6 / +44.4 +2,500.1 / +24.5 +2,615.7 / +14.4
============ ======= ============ ================ ================ ================

The worst path at 833 ps is now the one into ``response_error_q`` (+71.0 ps
at SS, +122.1 ps in 2.0). Its NAND2 (``_09714_``, ``store_busy |
!command_known``) now also drives a 31 um wire to ``spare_west_nand2x1_1``,
which slows it by about 50 ps. The read term costs ``response_rdata_q[4]``
56 ps, from +143.5 to +87.1 ps. Hold at FF is unchanged, and the new paths
hold with more margin than the worst.

============ ======= ======== ========== ======== ======== ====== ============= =======
grade        layout  power mW leakage mW VDD drop VSS drop cells  cell area um2 die um2
============ ======= ======== ========== ======== ======== ====== ============= =======
1.0625 GHz   2.0     156.98   1.294      1.731%   1.989%   23,739 3,062.9       81,478
1.0625 GHz   2.1     156.98   1.294      1.731%   1.989%   23,739 3,062.9       81,478
1.2 GHz      2.0     177.35   1.294      1.955%   2.246%   23,739 3,062.9       81,478
1.2 GHz      2.1     177.35   1.294      1.955%   2.246%   23,739 3,062.9       81,478
============ ======= ======== ========== ======== ======== ====== ============= =======

Power is at TT on the workload, which refuses no command, so the flag does
not toggle. The mean arrival of each clock, the skew and the port-register
spread are those of 2.0 to 0.1 ps. The used flop keeps its clock net and
arrives with its chain neighbours:

=============================== ============= ============= =============
clock arrival, ps, 2.0 / 2.1    SS            TT            FF
=============================== ============= ============= =============
``spare_west_sdfhx1_0``         319.7 / 319.9 237.6 / 237.6 192.2 / 192.3
``response_rdata_q[4]``         319.8 / 319.9 237.6 / 237.7 192.2 / 192.3
``assembly_q[5]``               319.7 / 319.9 237.5 / 237.6 192.2 / 192.2
``response_error_q``            324.7 / 324.8 243.1 / 243.2 197.7 / 197.8
``overflow_q``                  319.5 / 319.5 237.3 / 237.4 191.9 / 192.0
=============================== ============= ============= =============

Own checks
----------

``make eco_checks`` ran on the ECO's layout in the working build: the scan
shift simulation of all 73 chains from ``eco_chains.txt`` (chain 64 with
451 flops, 65 bits out as sent), the four-state reset simulation, the SLVT
share (0%), the top's layout check and the spare check with the used
spares passed. Of flat timing, only ``func`` at SS ran to its end (+133.9 ps
of setup and +31.1 ps of hold, as in 2.0) before the run was stopped; the
other five sessions run in the release run. ``make eco_readback`` read the
2.1 views back (pins, GDS, and the timing of each mode at SS and FF), and
all eight results passed.

Release run R-2.1
-----------------

Run R-2.1 is one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of the commit "Sign-off records of both ECO configurations
(runs/signoff.csv, from their first whole runs, both SIGNOFF PASS), the rows
of release 1.1's ECO removed; make signoff runs the four top configurations
side by side and the DRC draws, own checks and read-backs together; stamps
and settings use a temporary file of their own, so makes side by side no
longer race on them" (``d928406``), with an empty build folder, at eight
threads, from 2026-12-23 00:32. It built both 2.0 levels, the patched
sources, their synthesis and the ECO, and signed off all six
configurations at the release bars, each with its record check (19 of 19
figures) passing::

    SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xtc_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS power sources: signoff/adair_xtc.sources.toml equals the list from build/adair_xtc/final.def, 57 VDD and 57 VSS pads, 456 and 456 points on M9
    PASS power sources: signoff/adair_xtc.sources.toml equals the list from build/adair_xtc_eco2/eco.def, 57 VDD and 57 VSS pads, 456 and 456 points on M9
    SIGNOFF PASS adair_xtc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adair_xtc_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adair_xtc_eco2: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS adair_xtc_eco2_1200: 31 passed; not applicable: antenna, rebuilt, faults

The slack, power, drop and clock tables of the six configurations equal
those of the development runs above to the last digit given.

========================================== ==================
layout file                                SHA-256, first 16
========================================== ==================
``build/xtc_tile/final.def``               9d49f9e70c222d06
``build/xtc_tile/final.gds``               1157673c1c9c3fb8
``build/adair_xtc/final.def``              ea65a014f29ea841
``build/adair_xtc/final.gds``              340d24405a83de55
``build/adair_xtc_eco2/eco.def``           6040ee018c31cc13
``build/adair_xtc_eco2/views/final.gds``   8a78c2f06a107dab
========================================== ==================

The 2.0 digests are those of R-2.0b, compared after the run. No step
compared the rebuilt 2.0 base with R-2.0b's digests before the ECO bound
its eleven nets of the 2.0 netlist by their generated names (Release 2.1
hand-off in the integration notes). The ECO's DEF digest stood in no commit
before this run. The ECO's DEF of the working build, written on 2026-12-22
at 22:48, has the same digest, so ``make`` repeated the working build's ECO.

In the same run every own check passed on 2.0 and on the ECO's layout: the
tile's and top's scan shift (the ECO's from ``eco_chains.txt``), the
four-state reset simulation, the SLVT share, the top's layout check, the
spare check of both 2.0 levels and of the ECO with its used spares, the
derate through the tiles, flat timing in the three modes at SS and FF, and
the read-back of the 2.0 views (16 of 16 results) and of the 2.1 top's
views (8 of 8). Flat timing of the ECO's layout:

=========== ======================== ========================
mode        SS, setup / hold         FF, setup / hold
=========== ======================== ========================
func        +133.9 / +31.1 ps        +304.8 / +10.3 ps
func_1200   +25.9 / +31.1 ps         +249.8 / +10.3 ps
shift       +2,285.5 / +31.1 ps      +2,615.7 / +10.3 ps
=========== ======================== ========================

The three further DRC draws of each top found no marker in any draw, and
the release tables were written from sign-off's reports. The run ended at
04:23 with ``make signoff`` passing::

    gds build/adair_xtc/final.gds sha256 340d24405a83de55c4c79a766bb8297e8f5d9024658ba3dbf9709c3772e34dd6
    run                                      seed  windows  markers    stock  verdict
    adair_xtc_1200                              0      167        0    81258  pass
    adair_xtc_1200_drc_seed1                    1      167        0    79587  pass
    adair_xtc_1200_drc_seed2                    2      167        0    80011  pass
    adair_xtc_1200_drc_seed3                    3      167        0    79695  pass
    union: 338 of the die's 833 windows (40.6%)
    gds build/adair_xtc_eco2/views/final.gds sha256 8a78c2f06a107dab441faedb2467f854f59b2a2fd848ffececda634221316f85
    run                                      seed  windows  markers    stock  verdict
    adair_xtc_eco2_1200                         0      167        0    81265  pass
    adair_xtc_eco2_1200_drc_seed1               1      167        0    79742  pass
    adair_xtc_eco2_1200_drc_seed2               2      167        0    80019  pass
    adair_xtc_eco2_1200_drc_seed3               3      167        0    79579  pass
    union: 339 of the die's 833 windows (40.7%)

The draws of 2.0 covered 338 and those of 2.1 339 of the die's 833
windows; the rest are not checked.

Views against 2.0
-----------------

The views of R-2.1 were compared file by file with those of R-2.0b and
between the two tops of R-2.1 (run C21-4, ``runs/checks-2.1.rst``). The
tile's final DEF and GDS, LEF, netlists, Liberty and SPEF views and spare
list equal R-2.0b's byte for byte. Its nine SDC views do not, because commit
``48d94eb`` took out of the hand-off SDC writer of both levels the comment
line that named the source file and corner. Each SDC view lost that line
and differs in nothing else. The top's 2.0 views of R-2.1 differ from
R-2.0b's in the same way, and its pass-through site table and spare list,
which the same commit writes from sign-off's reports, differ in content.
The 2.1 top's LEF equals 2.0's byte for byte.

Hand-off commit
---------------

R-2.1 ran on ``d928406``, whose integration notes are still release
2.0's. Release 2.1's hand-off is commit ``82d09a3``, which holds the
complete notes and this record. It differs from ``d928406`` in the README,
two documents, five records and three pictures. Of these, only the two
documents are read by a make target, the copy of the ECO's sources, and
nothing reads their copies (run C21-1). The integration notes give the list
(Release 2.1 hand-off).
