--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -315,10 +315,22 @@
 
 Each reset is active low, asserted asynchronously and released through a
 two-stage synchronizer. Every other flip-flop has a synchronous reset or none,
-because ASAP7 has no scan flip-flop with an asynchronous reset. Each crossing
-resets as a unit, so that no interface accepts a transfer while the logic
-behind it is in reset. What a reset of one domain alone does is given in
-*Taormina-ICP interface*, "Resets".
+because ASAP7 has no scan flip-flop with an asynchronous reset. A reset that is
+asserted close to a clock edge can reach some of those flip-flops one cycle
+later than the rest. The read sides of the fabric FIFOs and both sides of the
+AHB-Lite handshake face logic that still runs when their reset is asserted, so
+there the synchronized reset passes through two more stages, and each of those
+register groups enters reset on one clock edge. Elsewhere a split of one cycle
+does no harm (*Taormina-ICP design review*, "Findings during implementation").
+Each crossing resets as a unit, so that no interface accepts a transfer while
+the logic behind it is in reset. The center side of a fabric FIFO can have its
+clock stopped through a whole reset (``frst_n`` in SLEEP), and its registers
+then take the reset only when the clock runs again. The write side of each
+fabric FIFO is therefore released only after the read side's synchronizer has
+released, and the read side turns ready a cycle after it has seen the write
+side out of reset, because its flit count lags the synchronized write pointer
+by a cycle. What a reset of one domain alone does is given in *Taormina-ICP
+interface*, "Resets".
 
 .. list-table:: Modes
    :header-rows: 1
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -794,7 +794,12 @@
 ------
 
 Each reset is asserted asynchronously and released through a two-stage
-synchronizer in each domain that uses it.
+synchronizer in each domain that uses it. The read sides of the fabric FIFOs
+and both sides of the AHB-Lite crossing take it through two more stages, so
+that each of their register groups enters reset on one clock edge. The write
+side of each fabric FIFO is released only after its read side's synchronizer
+has released, and the read side turns ready a cycle after it sees the write
+side out of reset.
 
 .. list-table::
    :header-rows: 1
@@ -818,18 +823,87 @@
        has requested but not yet been granted when the reset reaches lclk is
        lost with the FIFO. A flit already granted is sent whole.
 
-While ``lrst_n`` alone is asserted, ``fab_out_valid`` is 0, and a flit that
-was cut is finished from the egress FIFO after the reset. ``hreadyout`` is 0
-while HRESETn or the lclk side of the crossing is in reset, so a transfer
-offered in the first cycle after a reset waits and is not lost. A beat taken
-on ``fab_in`` in the cycle in which ``frst_n`` is asserted is dropped with its
-flit.
+While ``lrst_n`` alone is asserted, ``fab_out_valid`` falls within the bound
+below, and a flit that was cut is finished from the egress FIFO after the
+reset. ``hreadyout`` is 0 while HRESETn or the lclk side of the crossing is in
+reset, so a transfer offered in the first cycle after a reset waits and is not
+lost. A transfer that waits in its data phase when ``lrst_n`` is asserted is
+sent again after the release and answered then. A beat taken on ``fab_in`` at
+the first or second rising fclk edge after ``frst_n`` or ``lrst_n`` is asserted
+is dropped with its flit.
 
 A reset must stay asserted for at least 4 cycles of every clock of the
-domains that it resets, including the other sides of their crossings.
+domains that it resets, including the other sides of their crossings. The
+center clock is the exception in SLEEP, where it is stopped. ``frst_n`` may be
+asserted and released in SLEEP, and both fabric FIFOs then finish their reset
+when WAKE starts the center clock again. Until then ``fab_in_ready`` and
+``fab_out_valid`` stay 0.
 
 While a side is in reset, or the other side of its crossing is, the interface
 is not ready: ``fab_in_ready`` and ``fab_out_valid`` are 0 and an AHB-Lite
 transfer gets ``hreadyout = 0`` until the crossing is out of reset. A transfer
 may be offered in the first cycle after a reset ends, and is taken once the
 interface is ready.
+
+Reset timing at the ports
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The table gives, for each reset alone, how many rising fclk edges after the
+assertion a port is not ready at the latest, and how many rising fclk edges
+after the release it is ready again at the latest. Each bound allows one
+cycle for a synchronizer stage that resolves late and one for a register that
+the reset reaches one cycle after the rest of its group where that is
+harmless.
+
+.. list-table::
+   :header-rows: 1
+
+   * - port
+     - reset alone
+     - not ready after
+     - ready again after the release
+   * - ``fab_in_ready``
+     - ``lrst_n``
+     - 2 edges
+     - 12 edges
+   * - ``fab_in_ready``
+     - ``frst_n``
+     - 2 edges
+     - 12 edges, counted from no earlier than 16 lclk cycles after the
+       assertion, because the injection path first finishes a flit that it was
+       reading
+   * - ``fab_out_valid``
+     - ``lrst_n``
+     - 4 edges
+     - 8 edges, for a flit that the reset cut
+   * - ``fab_out_valid``
+     - ``frst_n``
+     - 2 edges
+     - once a flit that the block received after the reset is whole in the
+       egress FIFO
+   * - ``hreadyout``
+     - ``frst_n``
+     - 2 edges
+     - 20 fclk cycles for the end of a control register read offered in the
+       first cycle after the release
+   * - ``hreadyout``
+     - ``lrst_n``
+     - a transfer in its data phase waits until the lclk side is out of reset
+     - 20 fclk cycles for the end of a control register read offered in the
+       first cycle after the release
+
+Beats that ``fab_out`` offers after ``lrst_n`` is asserted and before it falls
+belong to the flit being sent and are correct. The partition's ports keep
+their timing.
+
+In zero-delay simulation of the patched RTL (top bench ``test=reset_link``,
+``test=reset_fabric_phases`` and ``test=reset_split_fault``, ``make
+eco1-bench``) ``fab_in_ready`` is 0 after 1 edge, and after 2 where the run
+delays the reset at the fabric input's registers. ``fab_out_valid`` is 0 after
+3 edges after ``lrst_n`` and after 1 after ``frst_n``. ``fab_in_ready`` is 1
+again 9 edges after ``lrst_n`` is released and at most 11 after ``frst_n``, a
+cut flit resumes 7 edges after ``lrst_n``, and a read of ID offered in the
+first cycle after the release ends after 14 fclk cycles for ``lrst_n`` and 15
+for ``frst_n``. After an ``lrst_n`` of the minimum length (top bench
+``test=reset_first_access``) ``fab_in_ready`` is 1 again after at most 10
+edges.
