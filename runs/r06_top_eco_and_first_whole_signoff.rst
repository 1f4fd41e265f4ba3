Run 6: top rebuilt with its ECO, and its first whole sign-off
==============================================================

The top was rebuilt from synthesis (commit c05c4aa, ``make eco-top``) with
the fix of the injection path's reset, the partition's views from its ECO
database of run 5, repair margins of 15 ps setup and 10 ps hold, the M8 and
M9 mesh at a 6.25 um pitch, and the new slew and hold ECO on the routed
database. The whole flow, from synthesis to the ECO's GDS, took 11.5
minutes on 8 threads.

Flow and ECO
------------

The global router ended with 1,402 gcell edges one track over their
adjusted capacity, all with free tracks, and the detailed router with no
marker. At SS eight pins were over the slew limit less 5% (304 ps), and the
ECO sized up the eight drivers (buffers from x3 to x4, one from x2 to x3).
No hold miss was left for it.

.. list-table:: The flow's slack on the routed top (ps)
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - +25.2
     - +20.6
   * - func FF
     - +252.5
     - +6.5
   * - shift SS
     - +365.4
     - +20.6
   * - shift FF
     - +641.7
     - +6.5

Flat timing of the whole block (``make flat-timing``) read +25.17 ps setup
at SS and +6.25 ps hold at FF in func, and +313.4 and +6.25 ps in shift.

.. list-table:: Clock report, routed top with the partitions' own clock reports (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - lclk insertion over the block
     - 537.1
     - 329.4
     - 600
   * - lclk skew over the block
     - 61.1
     - 61.6
     - 100
   * - spread of the eight partition lclk pins
     - 6.6
     - 4.6
     - 30
   * - rxclk insertion and skew, worst port
     - 187.3 and 5.9
     - 103.1 and 6.5
     - 350 and 80
   * - fclk insertion and skew
     - 161.2 and 9.1
     - 89.4 and 9.5
     - 350 and 80

``make check-slvt`` counted 13.4% SLVT cells in the top and 10.4% over the
block.

Sign-off
--------

``signoff run signoff/taormina_icp.toml`` was stopped after 43 minutes,
during ``drc``, once ``ir`` had failed, because the top needed a new grid and
a new placement anyway. These checks had reported::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    FAIL  crossings    5 of 6 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_drain.fabric_stop (lclk) to
            u_fabric_in.u_stop_sync.meta (fclk), u_fabric_in.halted (fclk) to u_drain.u_halted_sync.meta (lclk).
    FAIL  placement    3 of 4 items passed
            fail legal: check_placement: region placement (26): lclk_delay_u_gate_enable_route_east_enable__DFF_P_48352, ...
    FAIL  gatesim
            fail synth/test=workload: ... Assertion failed in taormina_icp_tb.dut.u_u_port1.u_link.held_in_window
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row taormina_icp:electrical: remove the row
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row taormina_icp:slack: remove the row
    PASS  bench, coverage, mutants, equiv, rtl, grid, corners, macros, power

The static drop on VDD, from the check's own log, was 2.57% against the
top's 1.5% share.

Causes and fixes:

* ``HTRANS[0]`` is read by nothing, since a transfer is taken on
  ``HTRANS[1]``. It is listed as allowed, with that reason.
* The drain's stop request and the fabric input's halted status cross
  through two-stage synchronizers, and now have a crossing entry.
* The trunk's delay buffers in front of the route table gates' enable
  flip-flops joined no fence, so they stood illegally inside the gates'
  fence. Each delay buffer now joins the fence of the cell that it clocks.
* Every gate-level run stopped at 2 ns on an assertion in ``u_port1``: the
  top bench declared its resets low, so no falling edge reached the
  partitions' reset synchronizers, which the simulation of an asynchronous
  clear needs. The resets now fall at time zero, and the runs of the
  synthesized top then passed (commit 2d1d0d9).
* Slack and slew are met, so those two pending rows were removed.
* The drop lay north of the last VDD bump row, over the fabric FIFO
  memories and the center's logic. A grid analysis of this database,
  loaded with the power check's instance power, read 2.10% for this grid
  (sign-off 2.57%) and 1.08% with M5, M6 and M7 straps at a 2.7 um pitch and
  a wider M8 and M9 mesh. Denser M5 straps alone, or wider M6 straps at 5.4
  um, gained little; the M6 pitch gave most of it.

DRC had finished 55 of its 665 windows when the run was stopped. Their
markers were in rules that stock blocks also break, except for a few in
GCUT.AUX.1 (144), M4.W.5 (80), M2.A.1 (16), M5.W.5 (12), V1.M2.EN.2 (6),
M3.A.1 (5), M2.S.2 (3) and M2.S.6 (3), which were not traced further
before run 7.
