Run 10: both levels rebuilt from the checkout, and their whole sign-off
========================================================================

Both levels were rebuilt from commit 72bc7ae into an empty build folder on a
new machine, with no change to any file, and each level's whole sign-off was
run on the result. The rebuild gave the figures of runs 5 and 9 again. The
partition signs off. The top's sign-off now counts the partitions' power in
its drop analysis, which run 9's did not, and fails the top's drop share at
the partitions' supply pins.

.. image:: r10_top_layout.png
   :alt: the routed top of run 10 after its ECO, without the supply grid
   :width: 100%

The picture is drawn by ``flow/scripts/picture.tcl`` from the ECO's DEF
(``make eco-top``) and scaled to 1,000 pixels.

Rebuild
-------

``make eco-port``, then ``make eco-top clock-report-port clock-report-top``,
on 8 threads. The partition took 4.4 minutes from synthesis to the ECO's
GDS, and the top, with the partition's views, 19 minutes. The flow's slack
before and after each ECO, the ECOs' edits (213 buffer swaps and one delay
cell in the partition; 146, 2 and 1 slew cells and 5 hold swaps in the top),
the clock reports and the project's checks (``make -k signoff-scripts
THREADS=3``) came out as in runs 5 and 9, figure for figure:

.. list-table::
   :header-rows: 1

   * - check
     - result, runs 9 and 10
   * - flat timing, func
     - +14.36 ps setup at SS, +2.54 ps hold at FF
   * - flat timing, shift
     - +178.65 ps setup at SS, +2.54 ps hold at FF
   * - clock report, SS
     - lclk insertion 538.2 ps, skew 52.4 ps, partition pins within 3.3 ps;
       rxclk 186.8 and 5.9 ps; fclk 160.7 and 5.6 ps
   * - clock report, FF
     - lclk insertion 331.6 ps, skew 50.6 ps, partition pins within 2.8 ps;
       rxclk 102.9 and 6.5 ps; fclk 90.3 and 9.8 ps
   * - SLVT share
     - 9.7% partition, 23.5% top, 12.7% over 336,419 standard cells
   * - drained and gated power
     - 7.355 mW against 306.914 mW, 2.40%
   * - scan shift
     - 4 partition chains and 35 chains through the top pass
   * - unknown control outputs after reset
     - none, on the RTL and both synthesized netlists
   * - floorplan
     - partition 53.1% at floorplan, widest channel 9.61 um
   * - faults
     - every bad input refused for its reason

Sign-off
--------

``signoff run signoff/icp_port.toml --record``, 6 threads, 22 minutes::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS icp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/taormina_icp.toml --record``, 12 threads, 3 h 12 min,
started with ``signoff/pending`` empty::

    PASS  slack        42 of 42 items passed
    PASS  power        12 of 12 items passed
            note: each icp_port counts with the 72.01 mW of its own run
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.2911 % (at most 1.5), 16 mV at u_port4 (906.099, 59.657)
            fail drop/VSS: 2.4521 % (at most 1.5), 17.2 mV at u_port6 (1224.15, 59.273)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF FAIL taormina_icp (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off slack, run 10 (ps)
   :header-rows: 1

   * - level and mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - icp_port, func
     - +6.3
     - +78.9
     - +8.7
     - +0.61
   * - icp_port, shift
     - +566.0
     - +742.9
     - +8.7
     - +0.61
   * - taormina_icp, func
     - +6.6
     - +242.3
     - +6.8
     - +3.3
   * - taormina_icp, shift
     - +381.4
     - +650.5
     - +6.8
     - +3.3

No endpoint fails at either level, so TNS is 0. The top's shift setup
reads +381.4 ps at SS where run 9's record gives +227.8 ps on the same
layout. The worst shift path is now an AHB-Lite response register of the
top; the cause of the difference was not traced.

Drop at the partitions
----------------------

The partition's sign-off run on this GDS passed, and the top's ``levels``
check found it, so the top's power and drop count each partition at the
72.01 mW of that run: 715.8 mW in all, against 139.7 mW for the top's own
cells and memories in run 9. Run 9's top run had found no passing partition
run on the partition's GDS, counted no partition power, and read 1.28% on
VDD. That figure holds for the top's own cells only. In run 10 they read
8.9 mV (1.28%) again, at a fabric FIFO memory, and the partitions' pins
read 10.6 to 16.0 mV, the middle partitions most (u_port3 and u_port4).

Sign-off injects a partition's current at the middle of each of its supply
pin shapes. The partition's pins are 19 M6 stripes a rail, 0.288 um wide
across the whole partition, so at the top 5.4 mA enter each stripe at its
middle and run along it to the top's M6 to M7 via arrays (six cuts each,
one every 2.7 um). In the sign-off run's current map over u_port4 the via
arrays beside the middle carry 2.7 mA each, and the current falls off along
the stripe. The partition's own grid spreads that current over the whole
stripe, and its own run judges it (0.43%). In a grid analysis of the same
top in the layout tool, with the macros alone and each partition at
72 mW, the partitions' pins read 2.2 mV and the memories 8.2 mV: that
analysis spreads a block's current over its pins.

The row ``taormina_icp:ir`` in ``signoff/pending`` holds the miss. The
planned fix is to give the partition M7 straps as its supply pins, which
the partition's routing (up to M6) leaves free, and to join the top's M8
mesh to every one of them, so that each pin carries about a fiftieth of the
partition's current and meets the mesh every 6.25 um.

Not checked
-----------

The top's drop was not analysed with the partition's own current map, and
the planned fix has not been tried in any analysis.
