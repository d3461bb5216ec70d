Bump pattern and the top's drop
===============================

The top's drop check takes its supply from the bump list in
``[power.sources]`` of ``signoff/adair_xtc.toml``. The integration notes
described that list as a 50 um pitch on each rail, which reads as a 50 um
square grid for each rail, while the list holds twice as many pads of each
rail. The recorded drop of 2.39% on VSS leaves little of the top's 2.5%, so
the drop was run again with each rail on its own 50 um square grid to find
whether the chip could supply that pattern.

Patterns
--------

``flow/top/power_sources.py`` writes every pattern from the final DEF on the
same lattice of 25 um over the M9 straps, 19 columns from x 20.58 um to
470.58 um and 6 rows from y 20.66 um to 145.66 um. Each pad is given as four
points on each strap of its own rail under it, which is two straps for every
pad. The committed pattern (``--pattern lattice``, the default) puts a pad on
every point of the lattice, the rails alternating as on a checkerboard. The
square pattern (``--pattern square``) keeps the even rows and columns for one
rail and the odd rows and columns for the other, so that each rail stands on
a 50 um square grid offset by 25 um in x and y from the other. It was run in
both phases, since the phase decides which rail takes the row nearest the
south edge and, with 19 columns, which rail has the more pads.

============================== ================= ================= =================
pattern                        lattice           square, VDD even  square, VSS even
============================== ================= ================= =================
pads, VDD and VSS              57 and 57         30 and 27         27 and 30
feed points, VDD and VSS       456 and 456       240 and 216       216 and 240
nearest pad                    25 um, other      35.4 um, other    35.4 um, other
                               rail              rail              rail
nearest pad of the same rail   35.4 um           50 um             50 um
pads of each rail              800 per mm2       400 per mm2       400 per mm2
south row (y 20.66 um)         both rails        VDD only          VSS only
============================== ================= ================= =================

Runs
----

Runs B1 and B2 were made on 2026-12-21 from the release 1.0 layout of the top
(``build/adair_xtc/final.def``, with the tile's views in ``build/xtc_tile``),
each with a scratch copy of ``signoff/adair_xtc.toml`` in which
``power_sources.py --update`` had replaced the bump list. Both inputs and
power equal those of run S-A2 (every input file by hash, 156 mW in total).

The configurations and out folders lie in the scratch folder
``build/h_docs_ir``:

========= ==================================== ==================== ======================
run       configuration                        bump list            out folder
========= ==================================== ==================== ======================
S-A2      ``signoff/adair_xtc.toml``           committed            ``build/signoff/adair_xtc``
B1        ``square/adair_xtc.toml``            ``--pattern square`` ``ir_square``
B2        ``square_vss/adair_xtc.toml``        ``--pattern square`` ``ir_square_vss``
                                               ``--even-rail VSS``
========= ==================================== ==================== ======================

B1 and B2 ran as ``signoff run CONFIGURATION --only ir -j 4 --out FOLDER``
from the project's root.

Run B1::

    FAIL  ir           0 of 2 items passed, 634 s
            fail drop/VDD: 2.5163 % (at most 2.5), 17.6 mV at u_deskew.gen_fifo[3].u_fifo.u_ram.u_macro (249.556, 24.72)
            fail drop/VSS: 4.18 % (at most 2.5), 29.3 mV at u_deskew.gen_fifo[7].u_fifo.u_ram.u_macro (472.468, 24.72)
            note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 216 points of power.sources

Run B2::

    FAIL  ir           1 of 2 items passed, 604 s
            fail drop/VDD: 4.4066 % (at most 2.5), 30.8 mV at u_deskew.gen_fifo[7].u_fifo.u_ram.u_macro (472.468, 24.72)
            note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 240 points of power.sources

B2's VSS item passed at 2.3454% (16.4 mV at ``u_deskew.gen_fifo[2]``, x
193.828 um, y 24.72 um).

Results
-------

================ ===================== ===================== ===================== ==========
run              pattern               VDD                   VSS                   limit
================ ===================== ===================== ===================== ==========
S-A2             lattice               2.17% (15.2 mV)       2.39% (16.8 mV)       2.5%
B1               square, VDD even      2.52% (17.6 mV)       4.18% (29.3 mV)       2.5%
B2               square, VSS even      4.41% (30.8 mV)       2.35% (16.4 mV)       2.5%
================ ===================== ===================== ===================== ==========

The worst point of every run, S-A2 included, lies at the deskew SRAMs along
the south edge (y 24.72 um). In each phase of the square pattern the rail on
the odd rows has its first pads at y 45.66 um, and its drop rises to 4.2% to
4.4%. The rail on the even rows stays near the lattice's figure. In B2, VSS
has a pad at x 470.58 um beside the last SRAM, which the lattice gives to
VDD, and ends below the lattice's VSS figure. The runs suggest that a pad of
each rail in the row over those SRAMs decides the drop more than the count of
pads does.

The square pattern fails the top's 2.5% in both phases, so the integration
notes now state the lattice's density and spacing plainly and require the
chip to supply that pattern over the macro. The committed bump list, its
check and the default output of the script are unchanged (the default list
written again is byte-identical to the committed one).

Not checked
-----------

Only the two phases of the square pattern were run. A square grid at another
offset to the macro, or one with an extra row of pads over the deskew SRAMs,
was not tried. The drop is static, at the workload's power, which rests on
the SRAM estimates of the integration notes.
