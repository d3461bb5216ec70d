Adair-XTC design review
=======================

The plan's review findings come from concrete cases worked through the plan
and the requirements before any design work. Each finding below has
its failing case, its severity, the fix taken into the plan (or the reason for
none) and the test or run that covers it. Findings R1 to R8 come from the
first pass over the plan, and N1 to N3 from a second pass over the plan and
the requirements. Bench runs are named by their ``+test`` name in
``tb/adair_xtc_tb.sv``, and in every run the reference model checks the
outputs in every cycle.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With 63 cycles of skew, the first subcarrier's FIFO writes its 65th
       word to the address that the first common read takes, in the same
       cycle. The macro promises nothing for that case, so the stream can
       shift by 64 symbols without a flag.
     - The deskew never reads and writes one SRAM address in a cycle: the
       last subcarrier's word is taken from its input register, and a FIFO
       holds at most 63 words in its SRAM. The macro model returns X on a
       same-address read and write.
     - bench run ``skew`` (0, 63 and 64 cycles, with the register file
       model that returns X, and 64 raises ``OVERFLOW``)
   * - R2
     - medium
     - One subcarrier's start-of-frame falls inside reset and the next
       one's just after it. A FIFO fills while another waits a whole frame,
       and overflow is flagged at a skew of only 10.
     - Before the first alignment a FIFO that fills is emptied and waits for
       its next start-of-frame without a flag. Overflow needs two failed
       frames in a row, or an overflow while aligned.
     - bench run ``reset_sof`` (releases ``rst_n`` between the subcarriers'
       start-of-frame flags)
   * - R3
     - high
     - An AXI read of the coefficient store waits behind a load when either
       reset pulses alone. The next read gets the old read's data, or a short
       core reset between two AXI edges leaves the bus hung.
     - Either reset clears an access's state on both sides. The AXI side sees
       a core reset through a flag that stays set until it has taken it.
     - bench runs ``reset_core`` and ``reset_axi`` (a store read waiting
       behind a load, cut by each reset alone)
   * - R4
     - medium
     - With ``rst_n`` low and ``s_axi_aresetn`` high, the register port
       accepted accesses and answered SLVERR, while the logic behind it was in
       reset.
     - The ready outputs stay low while the core reset flag is set. An access
       accepted before the flag was seen completes with SLVERR.
     - bench run ``reset_core`` (an access held through a core reset is
       accepted at the edge the interface gives)
   * - R5
     - medium
     - Registered copies of ``rst_n`` reach the output register one or two
       cycles late, so output valid is high while ``rst_n`` is low, and a
       start-of-frame taken at the last edge of reset is written after it.
     - The input register takes no symbol while ``rst_n`` is low, from the
       first edge that samples it. The interface states, from the real reset
       pipeline, the cycle at which each port stops and starts.
     - bench runs ``reset_core``, ``reset_axi`` and ``reset_sof``, with
       every port checked in the cycles around each reset edge, and the
       four-state reset simulation (``make reset_sim``)
   * - R6
     - medium
     - After alignment a subcarrier drops symbols. The FIFOs keep pairing
       words, nothing overflows, and three tiles cancel and adapt on the
       wrong neighbor symbols until the next reset.
     - The eight streams' start-of-frame flags are compared as they leave
       the deskew. A disagreement sets ``MISALIGN`` and restarts alignment.
     - bench run ``slip``
   * - R7
     - high
     - The plan's pass-through budgets of 420, 830 and 380 ps ignored the
       flop, the input driver and the uncertainty. Only 363, 774 and 337 ps
       exist at the slow corner before derate and skew.
     - Budgets restated. Stages in the channels after tiles 1 and 5 as a
       first estimate, a repeater in every channel, sites derived from
       extracted delay and handed off. The extracted delay moved stage 2 to
       the channel after tile 6.
     - sign-off setup at SS with OCV on every ``tx_in`` to ``tx_out`` path
       (top sign-off), the segment slacks of the hand-off site list, and the
       top layout check of the register sites (bad case ``top_layout_bad``)
   * - R8
     - medium
     - With one source point per bump at a 50 um pitch, the top alone drops
       about 2.7% at 1.6 W/mm2, against the plan's 2% share.
     - The 3% is split into 0.5% in the tile and 2.5% at the top. Each bump is
       given to sign-off as the points of the M9 straps under its 16 um pad.
     - sign-off IR-drop check at both levels with the workload's power
       (tile sign-off, top sign-off)
   * - N1
     - high
     - ``s_axi_aclk`` comes from a divider outside the block on its own
       port. With 40 ps of port skew, a crossing with 5 ps of hold slack fails
       by 27 ps in silicon, while block and chip timing are both clean.
     - A limit of 25 ps of skew between the two clock ports, in either
       direction. The constraints add it to the setup and hold uncertainty of
       every path between the clocks, and the integration notes hand it to the
       chip as a limit at the macro's pins.
     - sign-off timing in both modes at SS and FF with the added
       uncertainty (top sign-off). The limit at the macro's pins is the
       chip's to check, and no test of this block covers it.
   * - N2
     - high
     - Dealing consecutive symbols two by two across six instances puts the
       pilots of a subcarrier into only three of them. The other three never
       see a start-of-frame and never output a symbol.
     - The interface states the framing that the DSP must provide: each
       instance's own stream carries a pilot every 32nd symbol and its own
       start-of-frame. The integration notes repeat it.
     - No test. It is a rule for the DSP, outside this block, and the bench
       drives each subcarrier as one instance's stream.
   * - N3
     - medium
     - After a slip just past a start-of-frame, only start-of-frame flags are
       compared, so the slip shows 4,096 cycles later. Meanwhile three tiles
       subtract the wrong neighbors and all eight adapt on wrong pilots.
     - The pilot flags are compared lane by lane as well, in every cycle. A
       disagreement drops output valid from that cycle, so no LMS update uses
       the pilot, sets ``MISALIGN`` and restarts alignment. Words of the
       slipped stream that leave before the next pilot are still output.
     - bench run ``slip`` (a loss just ahead of a pilot)

Changes since the review
------------------------

Two changes were made to the plan while the interface was written: a deskew
output register between the deskew and the feeders, because the comparison
of the eight streams' flags spans the die (the bypass of the last
subcarrier's SRAM keeps the latency at 10 of 14 cycles), and a reset that
reaches the core through two register stages, with the flag by which the
register port sees it. Findings C1 to C8 come from the same kind of pass over
the interface's new rules (pilot sequencer, coefficient chain, load and
snapshot timing, clock port skew, framing, register port), worked from the
documents alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - ``rst_n`` falls at a ``clk`` edge that is also an ``s_axi_aclk`` edge.
       That edge samples the flag before it is set, so the ready outputs stay
       high for one more ``s_axi_aclk`` cycle, and a read is accepted while
       ``rst_n`` has been low for two edges.
     - The register port samples ``rst_n`` at its own edges as well as the
       flag. The readies fall after the first ``s_axi_aclk`` edge at or after
       ``r``, an access accepted at that edge is answered with SLVERR and not
       passed on, and the logic behind the port is reset at ``r+2``.
     - bench run ``reset_core``, with ``rst_n`` falling on an
       ``s_axi_aclk`` edge and between two of them
   * - C2
     - medium
     - The interface said the top logic was reset one stage after ``rst_n``,
       so a store write waiting behind a load could be taken again after a
       one-cycle reset and written with a cleared holding register.
     - The text was wrong: the top and the tiles both take their reset state
       at ``r+2``. The port passes no access while the flag is set, and its
       request lasts one ``s_axi_aclk`` cycle, so none is taken twice.
     - bench run ``reset_core`` (a store read waiting behind a load, cut by
       one-cycle core resets). No run cuts a waiting store write.
   * - C3
     - medium
     - The ready rules let ``ARREADY`` be high together with ``AWREADY`` and
       ``WREADY``, so a read and a write could be taken at one edge.
     - The RTL holds ``ARREADY`` low while a write is waiting; the interface
       now says so.
     - bench run ``registers`` (a read and a write waiting together), and
       every run fails on a read and a write accepted at one edge
   * - C4
     - medium
     - A stream that drops a whole pilot interval (32 symbols) keeps its pilot
       flags in step, so the slip shows only at the next start-of-frame, up to
       a frame later, while three tiles cancel with shifted neighbors.
     - None in this design: the streams carry no other marks. The interface
       states the limit. Overflow while realigning after any restart raises
       no flag.
     - No test. The limit stays open and is listed under Known limits in
       the README.
   * - C5
     - low
     - The edge at which ``BUSY`` falls was not given, so the response edge of
       an access waiting behind a command could not be computed.
     - ``BUSY`` falls at ``W+73`` (load) and ``W+99`` (snapshot), and a
       waiting access is answered within two ``s_axi_aclk`` edges after.
     - bench run ``conflicts`` (store accesses behind a load and a
       snapshot)
   * - C6
     - low
     - The reset table asked for SLVERR on a response already valid, which
       would change ``RRESP`` while ``RVALID`` is high.
     - Only accesses not yet answered turn into SLVERR; a valid response keeps
       its value.
     - bench runs ``reset_core`` and ``reset_axi``. Every run checks that a
       valid response keeps its value until taken, but no run holds a
       response back with its ready low across a reset.
   * - C7
     - low
     - Several details could not be checked: the deskew register files are
       read and written in one cycle, the clearing of the core's view of an
       AXI reset, writes to ``ID`` and strobes on ``STATUS`` and ``COMMAND``.
     - Each is now stated in the interface.
     - bench runs ``skew`` (same-address read and write, with the register
       file model that returns X), ``reset_axi`` (the core's view of an AXI
       reset) and ``registers`` (writes to ``ID``). No run writes ``STATUS``
       or ``COMMAND`` with other than all four strobes.
   * - C8
     - low
     - With 32-symbol blocks dealt round-robin, a frame start common to the six
       instances reaches only three of them, since 256 is not a multiple of
       six.
     - Each instance's start-of-frame comes from the DSP's count of that
       instance's own pilots, and its pilot table holds its own references.
     - No test. It is a rule for the DSP, given in the integration notes.

Layout closure
--------------

The first complete layouts of both levels left the faults below, which the
closure of the layouts fixed. Records named here are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 28

   * - id
     - fault
     - fix
     - covered by
   * - F1
     - The top's DRC found 38 markers of rule V1.S.3 on the sampled fifth of
       its windows, beside the grid's V1 arrays on bare M1 rails.
     - M2 follow-pin rails over the M1 rails in the top's grid, as in the
       tile, so that every grid V1 is capped by M2.
     - the top's DRC in sign-off (run W16 of record ``top-closure.rst``)
   * - F2
     - ``scan_en`` was untimed in every mode.
     - The shift constraints leave ``scan_en`` free, and the layout flows
       time it at 941 ps with its functional budget.
     - sign-off timing in shift mode, setup and hold from ``scan_en`` to the
       ``SE`` pins
   * - F3
     - The top's clock tree was the stock builder's, not the specified
       trunk.
     - A placed trunk along the south strip with a tap for each column
       (``flow/top/cts.tcl``, ``flow/top/clock_trunk.tcl``).
     - record ``top-clock-trunk.rst``
   * - F4
     - The pass-through stage channels and wire delay were fixed settings.
     - Channels chosen from extracted delay (the specification, Pass-through
       budget), and the pin and chain widths taken from the netlist.
     - record ``top-closure.rst``
   * - F5
     - The top's layout check left out the pin sides, the signal layers and
       the clock of each scan chain, and did not run in CI.
     - The check holds all three, and CI runs it on the top's floorplan
       (``make top_floorplan_check``).
     - bad case ``top_layout_bad`` and record ``top-checks.rst``
   * - F6
     - The scripted-register check compared the registers with the sites
       that the placement script wrote, not with the plan's slots, and its
       bad case moved no register.
     - The check computes each slot from the slice plan's rule, and runs on
       the placed tile in CI and on the routed tile in ``make signoff``.
     - bad case ``tile_check_bad`` and record ``tile-checks.rst``. The check
       found six registers that a tap had moved off their slots, and the
       slice plan now keeps every tap between two slots.
   * - F7
     - Flat timing could pass with unconstrained or uncounted endpoints, nets
       without parasitics, and the LMS engine's gated registers untimed in
       shift.
     - It fails on an unconstrained endpoint, on an endpoint count short of
       the netlists', on a loaded net without parasitics and on a gated
       register that sees no clock.
     - bad cases of ``flat_timing_bad`` and record ``tile-checks.rst``
   * - F8
     - The routing stages listed pass-through nets that left M6 and M7, and
       went on.
     - The stage fails on a pass-through wire or via off M6 and M7 farther
       than 3 um from its own pins.
     - bad case ``pass_layers_bad`` and record ``top-checks.rst``
   * - F9
     - The bump list was written outside ``make signoff`` and could go
       stale.
     - ``make signoff`` writes it again from the final DEF and fails when it
       differs from the committed list.
     - bad case ``power_sources_bad`` and record ``top-checks.rst``
   * - F10
     - CI proved the tile's synthesized netlist, not the last netlist of
       its layout flow.
     - ``make equiv-tile`` proves the placed tile with its chains stitched,
       ``scan_en`` held at 0 and the scan outputs left out, as a CI step.
     - CI step ``equiv-tile``, bad case ``equiv_bad`` and record
       ``tile-checks.rst``
   * - F11
     - The top's timing view read every ``tx_in`` port 4 to 5 ps better on
       hold than the layout, because the 89 um from each pin to its first
       repeater stands in a Liberty view only as a load.
     - A repeater in the west column at each input pin.
     - ``make readback`` and record ``readback.rst``
   * - F12
     - A long scan hop from a stage register was buffered on the
       pass-through side, so a scan wire on M5 became part of a pass-through
       net.
     - A scan hop of more than 10 um leaves a stage register through a
       buffer of its own, and the register's output net is held.
     - the pass-through layer check of the routing stages (record
       ``top-closure.rst``)

Release 1.0 hand-off
--------------------

A reading of the release 1.0 hand-off, and a clean ``make signoff`` of it,
found the points below. Each is fixed in release 1.1 or stands with its
reason.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 28

   * - id
     - finding
     - fix
     - covered by
   * - H1
     - The README and the release record named a tag, which does not reach
       the landed repository, and no record gave the digests of the
       released layouts. The GDS carried write times, so its digest changed
       from run to run.
     - Each release is named by the subject of its commit. The GDS is written
       without timestamps, and each release record gives the SHA-256 of the
       final DEF and GDS of each level.
     - ``release.rst``, ``release-1.1.rst``
   * - H2
     - The README's flat timing and the S-A1 slacks stood in no record, two
       of the four flat timing sessions were recorded as bare PASS lines,
       and the README's shift hold (+9.6 ps) came from an earlier layout.
     - Each flat timing session prints its worst setup and hold slack on
       one line, which the check must parse. The release records give all
       four sessions, and every figure of the README names its record.
     - ``make flat_timing``, ``flat_timing_bad`` (a session with no clock),
       ``release.rst``, ``timing-paths.rst``
   * - H3
     - The integration notes gave one clock latency (348 ps, which is
       ``s_axi_aclk``'s at SS), so a chip aligning its ``clk`` registers to it
       would lose 14 ps of every port budget. The pass-through table left out
       the repeater at each ``tx_in`` pin.
     - The notes give the mean arrival of each clock at SS, TT and FF, and
       which clock the port-register figures cover, and list the west-column
       repeaters.
     - ``doc/integration.rst`` (sign-off figures of S-A2 and S-T2)
   * - H4
     - The notes gave each rail a 50 um pitch, while the 25 um lattice puts
       pads of one rail 35.4 um apart, twice the density of a 50 um grid.
     - The pattern's spacing and density are stated. With each rail on its
       own 50 um square grid the drop is 4.18% (VSS) or 4.41% (VDD),
       depending on the phase, beyond the 2.5% share, so the notes require
       the lattice.
     - drop runs B1 and B2 (``bump-pattern.rst``)
   * - H5
     - The top's DRC deck ran on 167 of 833 windows, drawn toward the dense
       ones, and the V1.S.3 fix was confirmed on those same windows.
     - The 1.1 GDS is checked on three further draws, side by side, and the
       union of the windows is recorded.
     - ``make eco_drc_seeds`` (``release-1.1.rst``)
   * - H6
     - The reset simulation left ``tx_out_valid`` unchecked.
     - It drives ``tx_in_valid`` and requires ``tx_out_valid`` known from the
       third ``clk`` edge.
     - ``make reset_sim``, ``reset_sim_pass_bad``
   * - H7
     - For stage channels 1 and 6 the flow's extraction read +204.7 ps on the
       east segment and sign-off +160.8 ps, a gap as large as the lead of 1
       and 6 over 1 and 5.
     - Sign-off's extraction and the flow's agree to 1.2 ps on the released
       layout. The drop came from hold buffers on the east segment, added
       once the clock trunk was built. On sign-off's figures for the layouts
       the choice was made on, 1 and 6 still lead 1 and 5 by 44.2 ps; no
       1 and 5 layout with the trunk exists to compare.
     - ``pass-through-parasitics.rst``
   * - H8
     - Records gave only the single worst path of each check.
     - ``make timing_paths`` writes the three worst setup and hold paths of
       every mode and corner that sign-off timed, from sign-off's own
       netlist and parasitics, and fails unless its worst slacks equal
       sign-off's.
     - ``timing_paths_bad``, ``timing-paths.rst``
   * - H9
     - ``tools/README.rst`` gave four threads, while the tool layer pins
       eight.
     - Corrected, with the other statements of that file checked against
       the make files.
     - ``tools/README.rst``

Release 1.1 ECO
---------------

The functional ECO of release 1.1 (``eco/README.rst``) met the faults
below on its way.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 28

   * - id
     - fault
     - fix
     - covered by
   * - E1
     - The patch first read the core reset at the output of its register,
       which added a wire and a load at the root of the reset tree. A 1.0
       path from that register to the coefficient store fell to -10.7 ps in
       the flow's timing.
     - Each input of the patch is read at the copy of its own polarity, in
       the signal's buffer tree, whose driver lies nearest the register
       core. The 1.0 paths then kept their slack (+42.7 ps worst in the
       flow).
     - the ECO's repair stage report, sign-off slack of the ECO
   * - E2
     - Repair moved a 1.0 cell by one site to make room for a buffer,
       although the cell was held against resizing.
     - The 1.0 cells are also locked in place while repair runs.
     - sign-off's frozen placement check (no cell moved)
   * - E3
     - The 1.0 testbench's ``registers`` run probes 0x0014 as an unmapped
       address and expects SLVERR, which release 1.1 maps, so that run
       cannot pass unchanged on the 1.1 RTL.
     - The 1.1 testbench probes another unmapped address there. The
       unchanged 1.0 testbench was run once on the 1.1 RTL, and failed only
       at that probe.
     - ``eco1-bench.rst``

Release 2.0 plan
----------------

The plan of the 1.2 GHz grade was reviewed against its budgets before any
2.0 layout. The findings below are high in severity, and each has the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 28

   * - id
     - finding
     - fix
     - covered by
   * - G1
     - The top's VSS drop of 2.39% at 1.0625 GHz scales with the power to
       about 2.70% at 1.2 GHz, while the tile needs about 0.215% of its
       0.3%. Sizing and buffering for speed only add power.
     - The 3% of each rail is shared as 0.25% for the tile and 2.75% for the
       top at 1.2 GHz. The top's grid gains straps over the deskew SRAMs,
       where the worst point lies, and the tile's grid two straps a net on
       M5.
     - sign-off's drop check of ``xtc_tile_1200`` and ``adair_xtc_1200`` at
       the workload's power, and of ``xtc_tile`` and ``adair_xtc`` on the same
       layouts (``release-2.0.rst``)
   * - G2
     - The plan took 108 ps off every slack and missed the largest deficit,
       flat timing at about -65 ps. Input, output, pass-through, AXI port
       and ``s_axi_aclk`` paths lose 65, 60, 55, 119 and 216 ps.
     - Each path class's loss is stated, and the 1.0 layout was timed at the
       1.2 GHz constraints before the first 2.0 layout, from every session of
       sign-off and from flat timing.
     - ``make baseline_1200`` (``baseline-1200.rst``); flat timing at both
       grades on the 2.0 layouts (``release-2.0.rst``)
   * - G3
     - The locked 1.1 testbench does not time the cycle at which a ``HOLD``
       change takes effect, a load or snapshot on a held tile, or a core
       reset with the masks set, so a retiming that delayed ``HOLD`` by a
       cycle would pass it.
     - Retiming is allowed only on paths whose outputs the testbench
       compares with its model in every cycle. Release 2.0 retimes no
       register: the RTL is release 1.1's, and the faster grade is reached
       in the layout. The three cases stay untested.
     - the locked testbench on the 2.0 RTL and netlists (sign-off's bench
       and gate simulation, ``release-2.0.rst``)

Release 1.1 hand-off
--------------------

A reading of the release 1.1 hand-off found the points below, which release
2.0 corrects.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 28

   * - id
     - finding
     - fix
     - covered by
   * - K1
     - ``checks/timing_paths.tcl`` timed sign-off's netlist again and failed
       ``make signoff`` when its worst slack differed from sign-off's, which
       re-created and tested a check of sign-off.
     - The script, its target and its bad cases are gone. Records quote the
       worst paths from sign-off's own reports
       (``build/signoff/NAME/timing/MODE/CORNER/``) and say where those give
       fewer than three paths of a kind.
     - ``release-2.0.rst``
   * - K2
     - Several figures of the 1.1 records came from hand-run work in scratch
       folders that no make target rebuilds.
     - Every release figure of 2.0 comes from a make target or from
       sign-off's own output in release run R-2.0b. The 2.0 records still
       rest on scratch folders (``build/h_tile_*``, ``build/h_top_tile``,
       ``build/h_top_so``) for their development runs, which are marked as
       such and give no release figure (finding L5).
     - ``make baseline_1200``, ``make signoff``, ``make top_path_classes``,
       ``release-2.0.rst``, ``top-2.0.rst``, ``tile-2.0.rst``
   * - K3
     - The three further DRC draws of 1.1 ran on a GDS written before the
       timestamps were dropped, and were not compared with the released GDS.
     - ``make signoff`` runs the three draws on the released GDS and checks
       that every draw read the GDS of that digest.
     - ``make top_drc_draws``, ``drc_windows_bad``
   * - K4
     - ``timing-paths.rst`` said that the ECO's paths were not run, while the
       release record said that all 18 sessions matched.
     - The 2.0 records give one account of the worst paths, from sign-off's
       reports of the 2.0 release.
     - ``release-2.0.rst``
   * - K5
     - Several files of 1.1 opened with a summary of what follows.
     - The ECO's files left main with the ECO, and the files of 2.0 start
       with their content.
     - the files themselves
   * - K6
     - The 1.1 README held that the top derated the tile's views a second
       time, about 15 ps on paths from the tiles. The view writer leaves the
       derate out of the delay arcs: written with and without it, the 1.0
       tile's views differ in all 384 check arcs and in none of the 148
       delay arcs. Paths from a tile were derated once.
     - The views are written twice a corner and merged, so that the delay
       arcs are plain and the check arcs derated whatever the writer does,
       and the top derates the tile's cell as any other.
     - ``flow/common/lib_merge.py``, ``lib_merge_bad``, ``make tile_derate``
       (the tile's arc derated once on the worst setup and hold path out of
       a tile at SS, TT and FF, and the check arcs not derated again),
       ``tile_derate_bad``, ``release-2.0.rst``
   * - K7
     - The spare cells that release 2.0 adds (0.9% of the tile's cells) put
       the routed tile at 61.1% of its core, beyond the floorplan check's
       band of 58% within 3 points, while the 1.0 outline is kept.
     - The floorplan check counts the spare cells apart from the design's
       own and reports both figures (60.7% and 61.1% on the 2.0 tile). The
       placed tile is at 59.1%.
     - ``make tile_final_check``, ``tile_check_bad``
   * - K8
     - Each level's hand-off SDC held its timing view's cell delays at 1.0,
       on the grounds that the view carries the block's derates; but its
       delay arcs are plain, so a view read with its SDC was not derated on
       its delay arcs at all. The read-back of the top's SS view showed it
       at ``scan_out[72]``, whose 882 ps arc from ``s_axi_aclk`` came out
       41.6 ps short, 3.0 ps more slack than the top's own timing.
     - The SDC keeps the 5% cell-delay derate for the view and holds nothing
       at 1.0, so the view's delay arcs are derated once and its check arcs
       not at all.
     - ``make readback`` (every view at SS and FF in all three modes),
       ``make tile_derate``, ``release-2.0.rst``

Release 2.0 records
-------------------

A reading of the landed records of release 2.0, against the output of
release run R-2.0b, found the faults below. No flow was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 28

   * - id
     - fault
     - fix
     - covered by
   * - L1
     - The released top had no record. ``top-2.0.rst`` ended at run D1, built
       on the 1.0 tile's views copied by hand and judged without the tiles'
       power, and called it the current layout, while the released top
       differs on every figure (23,739 cells against 24,166, +101.8 ps of
       setup at 833 ps against +24.5 ps, 241 west hold buffers against 5).
     - The record opens with the released top from R-2.0b's sign-off output,
       flow logs and make targets: cells, slack of every mode and corner at
       both grades, slack by path class, clock arrivals, pass-through hold
       buffers, power and drop. Its development runs are marked as such and
       renamed TA1 to TE0.
     - ``top-2.0.rst``, ``make top_path_classes``, ``make signoff``
   * - L2
     - The README and the release record said that both layouts were built
       against the 1.2 GHz constraints. The tile's netlist is 1.0's byte for
       byte, synthesized at the 1.0625 GHz grade, and reaches 1.2 GHz in
       layout with 12.9% SLVT. The synthesis include gives as its reason that
       the 833 ps netlist needs a taller die, while run G3b placed it in the
       1.0 outline.
     - The README and the records state the decision and its reason: in the
       1.0 outline the 833 ps netlist ended 2.3% larger at global route for
       2.9 ps of estimated slack. The tile's leakage (0.025 mW) is given.
       The comment of the synthesis include says the same, in a commit of
       the tool layer; its netlists are unchanged by it. The 1.0 tile's
       leakage was never recorded and cannot be compared.
     - ``synth_cells`` of both tile configurations (17,646), ``make
       checks`` (SLVT share), ``tile-2.0.rst``
   * - L3
     - The release record called the top's +14.4 ps hold endpoint not
       looked up, and listed the three worst hold paths of the ``clk`` group
       only.
     - The endpoint is quoted from ``sta.tsv`` of both top configurations
       (``s_axi_wdata[14]`` into the register port, the first path of the
       ``s_axi_aclk`` group of ``hold.rpt``), and the three worst hold paths
       are corrected.
     - ``release-2.0.rst``, ``top-2.0.rst``
   * - L4
     - The view's output pessimism read 44.8 ps in the README and the
       release record and 43.2 ps in the integration notes and the
       read-back's make file.
     - Both are right and are now named everywhere: 43.2 ps is the early to
       late spread of ``clk`` at the reference register at SS, from the head
       of the top's SS view SDC, and 44.8 ps is the largest difference that
       the read-back measured (``sym_out_data`` at SS).
     - ``make readback``
   * - L5
     - Finding K2 said that no 2.0 record rests on a scratch folder, while
       ``tile-2.0.rst`` and ``top-2.0.rst`` rest on ``build/h_tile_*``,
       ``build/h_top_tile`` and ``build/h_top_so``.
     - Those runs are marked as development runs, every release figure is
       given from R-2.0b, and K2 is corrected.
     - ``tile-2.0.rst``, ``top-2.0.rst``, ``runs/README.rst``
   * - L6
     - Commit d1fcbb3, titled for the tool layer, also deleted 18 files
       outside it: the 1.1 ECO's scripts, sources and configuration, and the
       re-timing of sign-off's paths with its test cases.
     - None: the history cannot be changed. It stands here as a fault of
       that commit.
     - ``git show --stat d1fcbb3``
   * - L7
     - ``tile-2.0.rst`` quoted the tools' own messages (the synthesis
       summary, the tree builder's and the repair's lines).
     - The lines stand in ``tools/logs/``, with the ECO stage's repair lines
       that ``top-2.0.rst`` uses, and the records quote their figures only.
     - ``tools/README.rst``
   * - L8
     - The README called ``s_axi_aclk`` matched to ``clk``, while it leads by
       9.7 ps at SS and 13.0 ps at FF (it lagged by 0.8 ps at FF in 1.x),
       with no reason given.
     - The README, the records and the integration notes give the lead and
       its cause: the ECO stage sizes the delay chain in whole buffers on the
       flow's extraction, which read the clocks 0.3 ps (SS) and 5.9 ps (FF)
       apart.
     - sign-off's clock check, ``build/adair_xtc/logs/eco.log``
   * - L9
     - ``checks/tile_derate.tcl``, ``checks/readback.mk``, the 1.2 GHz
       constraint files and sign-off configurations and the hand-off SDC's
       head opened with summaries.
     - The two check files and the two configurations now open with their
       content, and the hand-off SDC files no longer open with a line about
       themselves. The constraint files are inputs of the layout stages by
       content, so they stay as they are until the next base layout.
     - the files themselves
   * - L10
     - The top's leakage seemed to cover the tiles, and the integration
       notes put 137.76 mW in the tiles and SRAMs without the split.
     - The records and notes say what each figure covers. The leakage
       (1.294 mW) is the SRAMs' and the top's own cells', and leaves out the
       tiles, which count with the total power of their own runs. Of
       156.98 mW at 941 ps, 19.22 mW is the top's own cells, 54.97 mW the
       tiles and 82.79 mW the SRAMs (52.79 mW from Liberty and 30.00 mW
       added by the limits).
     - sign-off's power check and ``power/instances.tsv``
   * - L11
     - Run name B1 named both a bump pattern run and a 2.0 top run, and D1
       both a 1.1 ECO draw and a 2.0 top run.
     - The 2.0 top's development runs are renamed TA1 to TE0.
     - ``runs/README.rst``, ``top-2.0.rst``
   * - L12
     - The west pass-through segment of the released top holds 241 hold
       buffers and +28.7 ps of hold at FF, which no bound asks for.
     - None. The ECO stage's repair put them in as padding of endpoints that
       met hold narrowly, which it does unless its hold margin is set just
       under zero. They cost no slack that matters. A run without the
       padding was not made.
     - ``top-2.0.rst``, ``build/adair_xtc/logs/finish.log``
   * - L13
     - The spare lists of both levels were trusted unchecked. Nothing
       checked on the final layout that each spare input is on a tie net,
       each output open and each group beside its anchor registers.
     - ``checks/spare_cells.py`` checks the final DEF of each level with its
       chain list: inputs on nets that a tie cell drives, outputs open, no
       spare on a chain, every cell within 10 um of the centre of its anchor
       registers. Both 2.0 levels pass. Its findings that only a new base
       layout can mend are listed, not failed: the tile's 188 spares are
       PLACED, not FIXED, its 16 spare flops and the top's 36 are not
       dont_touch, and neither are the top's 27 tie nets.
     - ``make spare_check``, ``make spare_check_bad``
   * - L14
     - The tile's 1.2 GHz port budgets scale the top's wire delay with the
       period, so ``xtc_tile_1200`` is 13 to 21 ps kinder than its own
       derivation (scan inputs 493 against 513 ps, scan outputs 534 against
       555 ps, ``out_*`` 474 against 487 ps).
     - The base is frozen, so the 2.0 tile is timed by sign-off at the
       budgets as derived. It keeps +103.1 ps (scan inputs), +76.1 ps (scan
       outputs) and +120.8 ps (``out_*``) of setup at SS. The budgets of
       ``constraints/grades.sdc`` and of ``xtc_tile_1200``'s configuration
       are to be corrected with the next base layout, whose stages hash
       that file. Release 3.0 does so, and the target that timed the 2.0
       tile at the derived budgets left with it.
     - ``make tile_budget_derived`` at release 2.1 (run C21-2); from 3.0
       the tile's own sign-off at the 1.2 GHz grade
   * - L15
     - The pass-through site table gave the flow's slacks at the 1.0625 GHz
       grade, while ``make signoff`` was said to write sign-off's.
     - The table takes each segment's setup at SS and hold at FF from
       sign-off's reports of both grades, checks that they are of the DEF
       it reads, and is written after the top's runs in ``make signoff``.
       The Makefile's comment says so.
     - ``make top_signoff_tables``, ``make pass_sites_bad``
   * - L16
     - Two scripts listed path classes and overlapped, and rows of release
       1.1's ECO configuration stayed in ``runs/signoff.csv``.
     - One script remains, and the old rows are gone.
     - ``make path_classes_bad``, ``runs/signoff.csv``
   * - L17
     - No picture of 2.0 had been committed, and the README showed the 1.0
       top.
     - Pictures of the 2.0 tile with its SLVT cells and spare groups, and of
       the 2.1 top with its spare groups and the cells that the ECO used,
       stand in ``runs/images``, and the README shows the 2.1 top.
     - ``make tile_picture_marked``, ``make top_picture_marked``

Release 2.1 plan
----------------

The plan of the refused-command flag as a metal-only change of the 2.0 top
was reviewed before any layout edit. Each finding below has the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 28

   * - id
     - finding
     - fix
     - covered by
   * - M1
     - Counted from the RTL, the flag needs 9 to 12 two-input gates and 2 to
       4 inverters if the refusal, write and response decodes exist as
       nets, and more if synthesis folded the refusal into the cone of
       ``response_error_q``. The group ``west`` holds 12 gates and 4
       inverters, and every flop output is inverted.
     - The patch is written as the smallest exact change on nets of the 2.0
       final netlist. The refusal is folded into ``response_error_q``'s cone,
       but its three factors are nets there, so the set term takes one NAND2
       and one NOR2. The whole change takes 11 cells of ``west`` (1
       ``SDFHx1``, 2 ``NAND2x1``, 5 ``NOR2x1``, 1 ``INVx2``, 1 ``AND2x2``,
       1 ``OR2x2``) and no other group.
     - the cell-by-cell map ``eco/refused.map`` and its table in
       ``release-2.1.rst``; sign-off's equivalence of the ECO's netlist with
       the patched RTL resynthesized; the frozen check's figures
   * - M2
     - The spare flops were taken to hang on the ``clk`` port net ahead of
       the tree. They are sinks of the west column's tree already, so moving
       the used one would change two clock nets.
     - The used flop keeps its clock net, ``clock_tree`` is in the frozen
       keep list, and the spare list gives each spare flop's clock net and
       arrival.
     - the frozen check with ``clock_tree`` kept; the new flop's arrival
       against its neighbours' in ``release-2.1.rst``
   * - M3
     - A posted ``COMMAND`` write and a read of ``STATUS`` that wait together
       are taken read first, so the read answers ``REFUSED`` = 0 although
       the command is then refused.
     - ``STATUS`` reflects only the ``COMMAND`` writes whose address
       handshake came first, and the integration notes require a posting
       bridge to hold a read until every earlier write to the block has
       completed its address and data handshakes.
     - the patched testbench's ``refused`` test, with a read and a refused
       ``COMMAND`` write waiting together, against the model's order
   * - M4
     - The used flop joins a 450-flop chain, which then returns each bit
       inverted and one shift later, so 2.0's patterns and chain list no
       longer describe the layout.
     - Compatibility is claimed in functional mode only. The ECO writes its
       own chain list, and the integration notes give chain 64's new length
       of 451 and its inversion.
     - the scan shift simulation of every chain of the ECO's layout from
       the ECO's chain list (``make eco_checks``)
   * - M5
     - The used flop keeps its name, so a spare check would fail the ECO for
       a spare on a chain, and a list that passed it over would offer the
       used gates as free.
     - ``eco/spares_used.txt`` names the used spares. The ECO's spare list
       leaves them out, and its check accepts exactly those, the flop on its
       chain.
     - ``make eco_spare_check``, and the bad case of an unlisted spare on a
       chain in ``make spare_check_bad``

Release 3.0 plan
----------------

The plan of the power recovery on a second base was reviewed before any
layout was run. Each finding below has the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The placeholder Liberty of the three SRAM kinds charges 1.345 pJ on
       each edge of every clock pin whatever the enables do, and 0.013 pJ
       for an enable toggle. Of the SRAMs' 52.79 mW at 941 ps, 51.46 mW is
       their 18 clock pins, so fewer accesses save about 0.04 mW, and a
       gated macro clock would save only what the model makes up.
     - The SRAMs' power is reported and not counted. The logic bar binds.
       An SRAM clock gate may be added where the breakdown justifies it,
       with its saving reported apart as an estimate and its cells counted
       in the logic.
     - the release record's power table by level and unit at both grades,
       with the SRAMs apart (``make power_tables``)
   * - P2
     - high
     - No configuration set a power window, so sign-off averaged the whole
       workload run, whose first 35% is set-up with ``sym_in_valid`` low.
       Gating the deskew SRAM clocks on their enables would stop 16 clock
       pins for that third, about 16 mW, while saving 1.8 mW in traffic.
     - Every configuration's power takes the window that the workload run
       prints (``workload_from_ns``, ``workload_to_ns``). Release 2.0 was
       measured that way at both grades first, and the bars are 90% of
       that baseline.
     - ``make power20_signoff`` and ``make power20_tables``
       (``runs/power-2.0.rst``); the release run's power in the same window
   * - P3
     - medium
     - A plan that capped the logic at 66.7 mW and also allowed SRAM
       savings passes the block row and fails the logic row with 5.5 mW of
       store and pilot-table gating plus 2 mW of logic, and the new gates
       add to the logic.
     - One bar, on the logic: eight times the tile's own power plus the
       top's ``power_mw`` less ``macro_power_mw``. The block's power is
       reported.
     - the power goals of the four configurations, and the release
       record's logic figure
   * - P4
     - medium
     - Marking the top's tie nets dont_touch sends them to M6 and M7,
       because the flow took every dont_touch net for a pass-through net,
       and a dont_touch spare flop stops the tree builder or falls off the
       tree.
     - The outcome is stated and the mechanism left to the flow: no spare
       moves, changes master or leaves its tie net after placement, spare
       flops stay sinks of the tree, spares end FIXED. Pass-through nets are
       found by tracing from ``tx_in_*``.
     - ``make spare_check`` on each level's final DEF, and the bad cases of
       a moved, resized, untied and unFIXED spare in ``make checks_bad``
   * - P5
     - medium
     - A feeder column's configuration copies gated by a write strobe that
       arrives one edge late load ``BYPASS`` and the step size a cycle
       later than 2.1. The locked model accepts either bypass value for 12
       edges after the response, so the bench and equivalence pass while a
       port differs from 2.1.
     - The 2.1 RTL and the current RTL run every bench run side by side,
       and every output port must agree at every edge.
     - ``make cycle_compare``, and ``make cycle_compare_bad`` with column
       5's ``BYPASS`` copy one edge late (the bench passes it, the
       comparison fails at ``sym_out_data``)
   * - P6
     - low
     - The plan gave 1.x's ``s_axi_aclk`` offset as 0.8 ps, but 1.0 was
       14.0 ps late at SS and 0.8 ps late at FF, and the flow's extraction
       read 2.0's clocks 10.0 ps (SS) and 7.1 ps (FF) closer than sign-off,
       wider than a 5 ps bar with a delay chain that moves in whole buffers.
     - The gap is traced first. The bar is 8 ps at SS and FF on sign-off's
       figures, the hold uncertainty, and the record gives both readings.
     - sign-off's clock arrivals of both clocks at their registers at SS
       and FF, in the release record

Release 2.1 records
-------------------

A reading of the landed records of release 2.1, up to commit ``82d09a3``,
found the faults below. The runs that settle them are recorded in
``runs/checks-2.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - S1
     - high
     - The commit named as release 2.1, ``d928406``, lacks 2.1's notes. Its
       integration notes give chain 64 as 450 flops and have no
       ``REFUSED``, ordering rule or used spares, and review rows L1 to L17
       and M1 to M5 are missing. The README said that later commits add
       records only.
     - The integration notes and the release record name ``82d09a3`` as
       2.1's hand-off and list the files in which it differs from
       ``d928406``. Of these only the two documents are read by a make
       target, the copy of the ECO's sources, and nothing reads the copies,
       so no result depends on them. From 3.0 on, the release commit holds
       the hand-off documents.
     - run C21-1 (``make handoff`` in clones of both commits on R-2.1's
       build folder), ``git diff --name-only d928406 82d09a3``
   * - S2
     - medium
     - The ECO binds eleven generated net names of the 2.0 netlist
       (``net5442``, ``_09714_`` and nine more), and nothing checked that
       the rebuilt base was R-2.0b's before it bound them. The ECO's DEF
       digest stood in no commit before the release run.
     - Stated in 2.1's integration notes and in the release record, with
       the names. The base's digests matched R-2.0b's in R-2.1, compared
       after the run, and the working build's ECO DEF has the digest of
       R-2.1's.
     - ``runs/release-2.1.rst``, digests of ``build/adair_xtc_eco2/eco.def``
   * - S3
     - low
     - Commit ``48d94eb`` changed the hand-off SDC writer of both levels,
       so the 2.0 views are no longer 2.0's byte for byte, while the notes
       and the 2.1 record said that the tile's views are 2.0's.
     - The sentences say which views are 2.0's byte for byte (layout,
       netlists, LEF, Liberty, SPEF, spare list) and that every SDC view
       lost its head comment line and differs in nothing else.
     - run C21-4 (views of R-2.1 against R-2.0b's)
   * - S4
     - low
     - The 1.0 tile's leakage was called not measured, but release 1.1's
       layouts, whose tile is 1.0's, can be rebuilt from their commit.
     - The 1.0 tile was rebuilt with its release digests and its power
       signed off at 941 ps. Its leakage is given where the claim was made.
     - run C21-5, ``runs/release-2.0.rst``, ``runs/tile-2.0.rst``
   * - S5
     - medium
     - Three claims stood in no run record, namely the tile's slacks at the
       derived budgets (+103.1, +76.1 and +120.8 ps), the locked 2.0
       testbench failing in ``conflicts`` alone on 2.1's RTL, and 2.1's
       top LEF being 2.0's byte for byte.
     - Each was run and recorded. All three hold.
     - runs C21-2, C21-3 and C21-4
   * - S6
     - low
     - The development runs W-E1062 and W-E1200 were dated 2026-12-23 from
       23:20, after commit ``d928406``, which holds their rows.
     - The record and the run table state the fact. Their sign-off folders
       show them started on 2026-12-22 at 23:20 and ended before that
       commit. The commit is left as it is.
     - ``runs/release-2.1.rst``, ``runs/README.rst``
   * - S7
     - low
     - The integration notes said that the repair adds hold buffers only
       where the extraction calls for them, against row L12.
     - The sentence now says that the repair also pads endpoints that meet
       hold narrowly, which left 241 buffers and +29.3 ps of hold at FF on
       the west segment.
     - ``runs/top-2.0.rst``, ``build/adair_xtc/logs/finish.log``
   * - S8
     - low
     - ``flow/eco/eco.mk``, ``tools/eco.mk``, the derived SDC and the ECO's
       configurations opened with summaries of their content.
     - None needed here. These files have left main with the ECO. The
       derived SDC is still in main and is taken out in a change of its
       own.
     - the tree at main
   * - S9
     - low
     - Records quoted the tools' own messages (``runs/eco1-layout.rst``,
       ``runs/tile-routing.rst``, and ``runs/top-routing.rst`` too).
     - The records say the same in plain words, and the quoted lines stand
       in ``tools/logs/``.
     - ``tools/logs/eco-1.1-layout.log``, ``tools/logs/tile-1.0-routing.log``,
       ``tools/logs/top-1.0-routing.log``
   * - S10
     - medium
     - The spare check was looser than row M5: a used gate with one input
       still tied passed, a used flop off every chain passed, and the bad
       cases ran at the top only.
     - From 3.0 the check fails both, compares each final DEF with its
       placement DEF (place, master, tie net, FIXED, clock tree), and its
       bad cases run at both levels.
     - ``make spare_check``, and ``make spare_check_bad`` (29 cases)

Release 3.0 release run
-----------------------

Release run R-3.0 found the fault below in one of the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - T1
     - medium
     - The read-back allowed a view to fall up to 45 ps short of its level's
       own timing at an output, a figure fixed from 2.0's clock spread of
       43.2 ps at the top's reference register at SS. The 3.0 top's spread
       there is 46.2 ps (312.7 to 358.9 ps), and its SS view came out
       47.8 ps short, so R-3.0's read-back failed while the view was as
       exact as 2.0's (1.6 ps beyond the spread in both).
     - The allowance is the largest clock spread that the head of the
       view's own SDC states, plus the 2 ps of interpolation that the view
       may also show in excess; an SDC that states none fails. The largest
       spread serves every port, so ports budgeted from ``s_axi_aclk``
       (42.8 ps at SS) get 3.4 ps more than their own spread; this is left
       as it is. The tile's allowance falls from 45 to 35.2 ps at SS.
     - ``make readback``, and ``make readback_timing_bad`` (a view 100 ps
       short beyond a stated 10 ps spread fails and passes within a stated
       120 ps; an SDC that states no spread fails)
   * - T2
     - high
     - R-3.0's layout check of the routed tile failed: 56.5% of the core
       against a target of 53% within 3 points. The first text of the 3.0
       release record said that every other own check had passed. The 53%
       was not the specification's 58% but the fill that the smaller 3.0
       netlist gave 2.0's outline (53.3%), taken as the target when that
       outline was kept; the tile then grew 0.8 points in placement and 2.4
       in the tree and repair.
     - The target is the specification's 58% again. The tile keeps 2.0's
       width and is 4.32 um lower, so that it fills 55.5% after scan; the
       top's north margin is 4.32 um wider, so that the tiles stand where
       2.0 has them, and the pass-through pins take 2.0's places from its
       pin table. The release record is corrected.
     - ``make tile_check`` (placed tile, in CI), the final layout check in
       ``make checks``, ``make abstract_compare``, ``runs/layout-3.0.rst``
       (run D-O1)
   * - T3
     - high
     - R-3.0b's read-back of the top's SS views failed in all three modes:
       at ``scan_out`` (33 ports) and ``sym_out_valid`` (8 ports) the view
       falls 46.9 and 46.8 ps short of the top's own timing, against an
       allowance of 46.7 ps, the clock spread of 44.7 ps at
       ``gen_column[7].u_feeder.pilot_q[0]`` that the SDC states plus 2 ps.
       The 2 ps stood on two runs whose views fell 1.6 ps beyond their
       spread; the bound of that excess was never derived.
     - Open. The launching registers of those ports are to be traced
       against the stated reference register's early and late arrival,
       and the allowance derived from that, before a further release run.
       The allowance is not widened on this run's figure. The miss stands
       in ``signoff/pending`` under the key ``readback``.
     - ``make readback`` (fails on R-3.0b's layouts), ``runs/release-3.0.rst``
