--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -448,11 +448,28 @@
 1      ``OVERFLOW``    a FIFO overflowed (sticky; write 1 to clear)
 2      ``MISALIGN``    the flags of the eight streams disagreed (sticky; write 1 to clear)
 3      ``BUSY``        a store command runs (read only)
+4      ``REFUSED``     a ``COMMAND`` write was refused (sticky; write 1 to clear)
 ====== =============== =============================================================
 
 ``COMMAND``: bits 1:0 are the operation (1: load, 2: snapshot) and bits 12:8
 the set ``n``. A write with any other operation, or while ``BUSY`` is set, is
-answered with SLVERR and does nothing.
+answered with SLVERR, sets ``REFUSED`` and does nothing else.
+
+``REFUSED`` was added in release 2.1, because a bridge that posts writes and
+drops their responses hides the SLVERR of a refused command. It is set at the
+``clk`` edge at which the core answers the refused write, and no other error
+response sets it. It stays set until a ``STATUS`` write with bit 4 set clears
+it, or until ``rst_n`` resets the core. A ``STATUS`` write with bit 4 clear
+leaves it, and so does ``s_axi_aresetn``. The port handles one access at a
+time, so a refusal and a clearing write never meet. With ``REFUSED`` clear
+the block behaves in functional mode as release 2.0 at every port.
+
+``STATUS`` reflects only the ``COMMAND`` writes whose address handshake came
+before the read's. Because the port takes a waiting read ahead of a waiting
+write, a ``STATUS`` read that waits together with a refused ``COMMAND`` write
+answers ``REFUSED`` as it stood before that write. A bridge that posts writes
+must therefore not present a read to the block before the address and data
+handshakes of every earlier write to the block have completed.
 
 A write to ``ID`` is answered OKAY and changes nothing. ``STATUS`` and
 ``COMMAND`` ignore the write strobes. ``DUAL_PILOT_COUNT`` counts up to
@@ -489,6 +506,8 @@
                                            cycle; deskew register files: read and write addresses
                                            always differ (see Deskew)
 A read and a write waiting on AXI          the read is taken first
+A ``STATUS`` read and a refused            the read is taken first and does not show the refusal
+``COMMAND`` write waiting on AXI
 A command while another runs               SLVERR, and the running command goes on
 A load and an LMS update, same coefficient the load wins, and updates from earlier pilots are dropped
 A snapshot and an LMS update               the snapshot holds the coefficients in use in the cycle
@@ -540,7 +559,10 @@
 
 ``s_axi_aresetn`` clears the AXI protocol logic only. Accesses in flight are
 dropped without a response, and the core side forgets them. The datapath
-keeps running on its current configuration.
+keeps running on its current configuration. ``STATUS`` keeps its flags,
+``REFUSED`` included. A refused ``COMMAND`` write that the reset drops may or
+may not have set ``REFUSED``, since the core can execute it before the reset
+reaches it.
 
 An AXI access that reaches the core holds state on both sides. Either reset
 clears it on both sides. The AXI side sees a core reset through a flag ``F``
@@ -611,3 +633,8 @@
 ``s_axi_aclk`` registers, and no chain is longer than 600 flops. SRAM writes
 and chip enables are blocked while ``scan_en`` is high. In ``shift`` mode both
 clocks run at 250 MHz in phase with ``scan_en`` high.
+
+From release 2.1 the register that holds ``REFUSED`` is on one of the top's
+``clk`` chains. That chain is one flop longer than in release 2.0, and its
+output is inverted against 2.0's. The integration notes name the chain and
+give its length.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -102,6 +102,26 @@
 reaches every tile in the same cycle. The tile and its ports do not change,
 and the change is made as a functional ECO on the top's 1.0 database.
 
+Refused-command flag
+--------------------
+
+Release 2.1 adds ``STATUS.REFUSED``, a sticky flag for a refused ``COMMAND``
+write, because the chip's register bridge posts writes and drops their
+responses. The flag is one register in the register core, in the ``clk``
+domain, with the synchronous core reset of ``OVERFLOW`` and ``MISALIGN``. It
+is set from the refusal term where the SLVERR response is registered, cleared
+by a ``STATUS`` write with bit 4 set, and ORed into bit 4 of the register read
+data after the existing selection. The register decodes are one-hot in every
+reachable state, so the OR gives the same read data as another branch of the
+selection would. The tile does not change.
+
+The flag is added as an ECO on the top's signed-off 2.0 database, from the
+spare cells beside the register core where they suffice. The RTL, model,
+testbench and document changes stand as patches in ``eco/`` that make applies
+to a copy, while ``rtl/`` and ``tb/`` stay release 2.0's. The 2.0 testbench
+fails on the patched RTL, because its ``conflicts`` run reads ``STATUS`` after
+a refused command and expects bit 4 clear.
+
 Memories
 --------
 
@@ -283,8 +303,15 @@
 pilots            pilot edge cases and every step size
 convergence       LMS convergence from a seed set, snapshot and read-back
 model             replay of the reference model's vectors
+refused           ``STATUS.REFUSED`` (release 2.1): refusals by operation and while
+                  ``BUSY``, the clear, each reset alone, a refusal at the first edge
+                  after each reset, a read waiting together with a refused write
 ================= =====================================================================
 
+Sign-off takes at most twelve runs, so the release 2.1 configurations run
+``slip`` and ``skew`` as one entry, ``+test=slip +then=skew``, in which the
+second test follows the first in the same simulation.
+
 The ``signoff`` command judges the rest at both levels. The project's own
 scripts cover scan shift through every chain, the four-state reset
 simulation, flat timing across the hierarchy, tile utilization and aspect,
