Testbench of release 1.1
========================

Release 1.1 adds ``SUBCARRIER_CONTROL`` (0x0014), which holds the adaptation
of single tiles and bypasses single tiles. The testbench, the SystemVerilog
reference model and the Python model of 1.1 are those of release 1.0 with
``eco/adair_xtc_eco1.patch`` applied (``make eco-src``), and were written from
the interface specification. Both models form each tile's adaptation enable
as ``CONTROL.ADAPT`` and not ``HOLD[s]``, and its bypass as
``CONTROL.BYPASS`` or ``BYPASS[s]``, behind the same window as a ``CONTROL``
write. With the register at its reset value both give the results of 1.0,
and the committed model vectors are reproduced byte for byte by the 1.1
model (``make model-test-eco``, 115 tests).

Runs
----

The figures below come from the sign-off run in ``build/h_eco_tb/signoff_func``
(configuration ``signoff/adair_xtc_eco1.toml``, checks lock, design, bench,
coverage, mutants and faults, 2026-12-21). Sign-off's bench allows twelve runs,
so the two new runs are one entry, ``+test=subcarrier``, which runs
``subcarrier_hold`` and then ``subcarrier_live``. Each can also be run alone
under its own name.

============== ================ ============ ===================================
run            simulated cycles wall seconds what changed in 1.1
============== ================ ============ ===================================
workload       8,528            0.32
reset_core     5,252            0.20
reset_axi      1,555            0.05
reset_sof      3,529            0.10
skew           3,591            0.09
slip           2,281            0.06
conflicts      7,855            0.25
registers      5,735            0.12         unmapped probe at 0x001C, not
                                             0x0014; read-back, strobes and
                                             resets of the new register
pilots         8,325            0.29
converge       7,477            0.31
model          5,056            0.15
subcarrier     9,367            0.38         new
============== ================ ============ ===================================

The twelve runs take under 3 seconds together, against the 40 allowed.

``subcarrier_hold`` loads seeds far from the channel's leakage into every tile
and sets ``HOLD[3]`` and ``BYPASS[3]``. With a pilot in every fourth cycle,
the other seven tiles converge to within 3 LSB of the leakage, while tile 3
outputs its own input word for word and two snapshots return its seeds
unchanged:

::

    subcarrier_hold: tile 2, 751 updates, 0 words bypassed, 3 LSB from the leakage
    subcarrier_hold: tile 3, 0 updates, 2997 words bypassed, 33 LSB from the leakage
    subcarrier_hold: tile 4, 751 updates, 0 words bypassed, 3 LSB from the leakage

A one-byte write then moves the bypass from tile 3 to tile 5. Tile 3's
corrected words, checked against the model, show its frozen seeds, and
tile 5 is seen to go on adapting while bypassed. After the release of both
bits tile 3 adapts from its seeds.

``subcarrier_live`` changes the masks twelve times while symbols flow, with
pilots every 64 cycles and each write placed between two of them. The first
two writes set and clear ``CONTROL.BYPASS``. They give the tile input step at
which a bypass change shows (the first changed word leaves after edge
``h+4``, with ``h`` the write's address handshake). Every later write, through
every byte strobe pattern and with ``CONTROL.BYPASS`` set and clear, must
switch exactly the tiles whose bypass changes, each at that same step, and no
other tile. After each write the run reads the register back through another
address offset, and checks over the next two pilots that exactly the tiles
without ``HOLD`` adapt.

Release 1.0's bench on the 1.1 RTL
----------------------------------

The unchanged bench of 1.0 (``tb/``) was built with sign-off's simulator
options on the patched RTL (``build/h_eco_tb/sim/a10tb``). Ten of its eleven
runs pass. ``registers`` fails only where it probes 0x0014 as an unmapped
address, which 1.1 answers with OKAY (all four error lines, with
``+keep_going``):

::

    ERROR edge 171:  read of 0014 answered 00, expected 10
    ERROR edge 171: read 0014: answered 1 response 00, expected 10
    ERROR edge 179: write of 0014 answered 00, expected 10
    ERROR edge 179: write 0014: answered 1 response 00, expected 10

That write leaves 0xBEEF in ``SUBCARRIER_CONTROL``, and the core reset later
in the run clears it before any traffic, so nothing else fails.

Coverage and mutants
--------------------

======================== ============================ ============================
figure                   1.0 (``build/signoff/        1.1 (``build/h_eco_tb/
                         adair_xtc``)                 signoff_func``)
======================== ============================ ============================
lines                    100 %, 538 of 538            100 % (none uncovered)
branches                 100 %, 174 of 174            100 % (none uncovered)
mutants, all             29 of 30 (bar 26)            29 of 30 (bar 26)
mutants, control         20 of 20 (bar 14)            20 of 20 (bar 14)
======================== ============================ ============================

One mutant of the draw falls in the new logic, number 94
(``'register_write && request_subcarrier' stuck at 0``, in the logic of
``bypass_mask_q``), which ``registers`` catches. The one survivor is 1.0's
as well, number 15 (``u_ram.we`` of deskew FIFO 7 stuck at 1 in
``we & ~scan_en``). One more mutant was proved equivalent and one set aside by
rule. In the 1.1 run ``reset_axi`` catches 31 of the 50 mutants,
``registers`` and ``skew`` 4 each, ``reset_core`` and ``conflicts`` 3 each.

The new logic is a few lines of the register core and of the top, which the
draw of 50 mutants over the whole design seldom reaches. Four faults planted
in it stand in the configuration as ``[[fault]]`` entries, each an edit of
the patched copy that a run must catch: the hold mask ignored and the bypass
mask taken from the wrong tile (``subcarrier``), the bypass field written
from byte 0 and the lost reset of the hold field (``registers``).
All four were caught in the run above, each failing the run named, and
``eco1_bypass_from_byte0`` fails ``subcarrier`` too:

::

    eco1_hold_ignored       subcarrier: store word 51 part 0 read 7b1c94c2, expected 03f3cd40
    eco1_bypass_wrong_tile  subcarrier: tile 3 data 2933ae24f1cb, expected 2d13b128e20b
    eco1_bypass_from_byte0  registers: SUBCARRIER_CONTROL read 000096c3, expected 00003cc3
    eco1_hold_reset_lost    registers: SUBCARRIER_CONTROL read 0000005a, expected 00000000

The new tests of the Python model were seen to fail on a model that ignores
``HOLD`` (two tests) and on one that keeps bits 31:16 of the register (one
test).

Not tested
----------

* The exact cycle at which a ``HOLD`` change takes effect. The runs keep
  pilots out of the window that the interface leaves free, as for
  ``CONTROL.ADAPT``, and check only that tiles adapt or not outside it.
* A coefficient load or snapshot while a tile is held, and a reset with the
  masks set in mid-traffic (the registers run resets them without traffic).
* Gate-level simulation, and the ECO's netlists and layout, which this record
  does not cover.
