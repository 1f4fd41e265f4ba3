Run 9: top clock tree roots, memory grid and slew buffer placement
===================================================================

The top was rebuilt from its floorplan with two changes made for the misses
of run 8, and taken through its ECO, which was changed twice on the way for
faults that this top showed. This is the top that the README
reports. The partition is that of run 5: its ECO was run again with the
changed ECO script and wrote the same DEF, byte for byte.

.. image:: r09_top_layout.png
   :alt: the routed top of run 9 after its ECO, without the supply grid
   :width: 100%

The picture is drawn by ``flow/scripts/picture.tcl`` from the ECO's DEF
(``make eco-top``) and scaled to 1,000 pixels.

Changes
-------

* Clock tree roots (commit a344d78). In run 8 the tree builder started the
  tree behind the west route table gate with three buffers side by side in
  the south strip, each driving only the next, and the 92 registers behind
  that gate were clocked 120 ps after every other lclk group. A post-CTS step
  of the top, ``flow/scripts/taormina_icp_post_cts.tcl``, now removes such a
  chain at the root of each tree that the trunk script names, as long as
  each buffer drives nothing but the next clock buffer within 15 um; the
  tree below stays as built. On this top it removed those three buffers and
  no other.
* Memory grid (commit 5de8b4c). The M5 straps across the top's memories went
  from 0.12 um at a 2.7 um pitch to 0.312 um at a 1.35 um pitch, so that the
  current of each fabric FIFO memory (about 9 mW in 8.4 um of width) no
  longer passes through two-cut vias alone from its M4 pins to M5 and on to
  M6. A grid analysis of run 8's layout, in a scratch session loaded with
  that run's instance power from sign-off and with sign-off's sheet and cut
  resistances, read 1.67% of drop on VDD for the old grid (sign-off had read
  1.59%), 1.40% with the straps at half the pitch, and 1.31% with them wider
  as well. With the wider straps the worst point moves from the memories to
  the clock leaf buffers along the north edge of the center. VSS read 0.66%
  in the same analysis.
* Slew buffer placement (commit 0fbed9d). The first ECO of this top stopped
  with three band nets over the slew limit after three rounds: where the
  middle of a net lay over a partition, the ECO put its split buffer at the
  first load, 60 um from the middle, so the long wire ahead of it stayed
  over the limit. The buffer now goes 1 um past the nearest edge of the
  block where that point is in the core and over no other block.
* Slew on the scan enable nets (commit 4a2a6e6). A first sign-off run of the
  top after that ECO (stopped once its ``ir`` check had read VDD) found in
  its ``electrical`` check three scan enable pins of the crossbar's
  registers over the slew limit at SS, up to 342 ps. The ECO had judged slew
  in func mode, where case analysis holds scan_en, so those nets carried no
  transition in its analysis; under the layout's constraints, which leave
  scan_en free, the worst of them read 361 ps. The ECO now judges slew under
  the layout's constraints and clears case analysis before it reads each
  mode. The partition's ECO, which repairs no slew, wrote the same DEF
  again.

Flow and ECO
------------

The global router ended with 89 gcell edges over their adjusted capacity by
91 tracks in all, every one with free tracks (run 8: 207), and the detailed
router with no marker. The ECO found 191 pins over 304 ps (the 320 ps limit
less 5%) and sized or added 146 cells for them, then 2 and 1 more on the new
routes, after which no pin was over 320 ps at SS. It swapped 5 buffers for
delay cells to mend 5 hold ends at FF, and had no setup end to mend.

.. list-table:: The flow's slack on the routed top (ps)
   :header-rows: 1

   * - mode and corner
     - setup before the ECO
     - setup after
     - hold before
     - hold after
   * - func SS
     - +15.21
     - +14.42
     - +3.86
     - +4.19
   * - func FF
     - +240.08
     - +240.08
     - -7.92 (5 ends)
     - +2.54
   * - shift SS
     - +209.05
     - +208.89
     - +3.86
     - +4.19
   * - shift FF
     - +571.90
     - +571.84
     - -7.92 (5 ends)
     - +2.54

Setup is 90 ps tighter than in run 8. The worst paths now run from the
crossbar's output registers in the center to the partitions' transmit
buffers (``u_xbar.out_data`` to ``u_port7/u_tx.u_buffer.in_data``), and the
worst hold paths end on scan inputs of the credit counters. The center's
registers are clocked earlier than in run 8 (from 487 ps, against 510 ps),
which takes setup slack from paths that they launch into the partitions.

Clock report
------------

``make clock-report-top`` on this top meets every target::

    lclk spread over 8 partition pins                   3.3       30.0  pass
    fclk insertion over the block                     160.7      350.0  pass
    fclk skew over the block                            5.6       80.0  pass
    lclk insertion over the block                     538.2      600.0  pass
    lclk skew over the block                           52.4      100.0  pass
    rxclk0 insertion over the block                   186.7      350.0  pass
    rxclk0 skew over the block                          5.9       80.0  pass

.. list-table:: Clock report, run 8 and run 9 (ps)
   :header-rows: 1

   * - figure
     - run 8, SS
     - run 9, SS
     - run 9, FF
     - limit
   * - lclk insertion over the block
     - 648.4
     - 538.2
     - 331.6
     - 600
   * - lclk skew over the block
     - 162.6
     - 52.4
     - 50.6
     - 100
   * - registers behind the west route table gate
     - 644.2 to 648.4
     - 519.1 to 521.6
     - 327.1 to 331.6
     -
   * - registers behind the east route table gate
     - 525.5 to 528.6
     - 517.5 to 519.4
     - 325.0 to 329.0
     -
   * - spread of the eight partition lclk pins
     - 2.5
     - 3.3
     - 2.8
     - 30
   * - rxclk insertion and skew, worst port
     - 186.8 and 5.9
     - 186.8 and 5.9
     - 102.9 and 6.5
     - 350 and 80
   * - fclk insertion and skew
     - 166.3 and 13.4
     - 160.7 and 5.6
     - 90.3 and 9.8
     - 350 and 80

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func (``make flat-timing``)
     - +14.36 ps setup at SS, +2.54 ps hold at FF, no failing endpoint
   * - flat timing, shift
     - +178.65 ps setup at SS, +2.54 ps hold at FF
   * - SLVT share (``make check-slvt``)
     - 9.7% partition, 23.5% top, 12.7% over 336,419 standard cells
   * - scan shift (``make check-scan-port``, ``check-scan-top``)
     - 4 partition chains and 35 chains through the top pass
   * - unknown control outputs after reset (``make check-xprop``)
     - none, on the RTL and both synthesized netlists
   * - floorplan and scan targets (``make check-port``, ``check-top``)
     - all pass: partition 53.1% at floorplan, channels 9.61 um
   * - faults (``make check-faults``, ``check-faults-flat``)
     - every bad input refused for its reason

Sign-off
--------

A first whole run on the layout of the ECO before commit 4a2a6e6 was stopped
after its ``ir`` check had read VDD (1.28%), once its ``electrical`` check
had shown the scan enable slew above. The whole run on the final layout,
``signoff run signoff/taormina_icp.toml --record``, 14 threads, started at
commit 4a2a6e6 and took 2 h 32 min. Lines from its report::

    PASS  bench         23 of 23 items passed
    PASS  crossings     7 of 7 items passed
    PASS  coverage      4 of 4 items passed
    PASS  gatesim       22 of 22 items passed
    PASS  mutants       2 of 2 items passed
    PASS  electrical    13 of 13 items passed
    PASS  slack         42 of 42 items passed
    PASS  power         12 of 12 items passed
    PASS  clocks        16 of 16 items passed
    PASS  lvs           7 of 7 items passed
    PASS  drc           3 of 3 items passed
    FAIL  ir            2 of 3 items passed
            fail pending/*: nothing fails under the pending row taormina_icp:ir: remove the row
    PASS  routing       5 of 5 items passed
    FAIL  levels        0 of 1 items passed
            fail icp_port: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL taormina_icp (not signed off): 27 passed; failed: ir, levels

Every check of the layout passed. The verdict is FAIL on two items that
are not the layout's:

* ``ir`` met the share on both rails, 1.28% on VDD (8.94 mV) and 0.76% on
  VSS, against 1.5%; its failing item is the row ``taormina_icp:ir``, which
  was still in ``signoff/pending`` when the run started. The row was
  removed after the run (commit 0b28c4a).
* ``levels`` found no passing run of the partition on the partition's GDS.
  The partition's ECO was run again during this work (its script changed),
  and wrote the same DEF but a new GDS file, which the recorded partition
  run of run 5 had not judged. The partition's whole sign-off was run again
  on that GDS after this run, with ``--record`` (commit 0b28c4a): ``SIGNOFF
  PASS``, 27 checks passed, with the figures of run 5 (setup +6.3 ps at SS,
  hold +0.61 ps at FF, 72.0 mW). The top's ``levels`` check, run alone
  after it (``--only levels``), then passed.

With the partition's 0.43% (run 5) the drop on VDD reaches 1.71% against
the 2% budget of the rail. The ``routing`` check, the router's checker over
the die in two tilings, finished last, 2 h 32 min into the run, and passed
with no marker.

.. list-table:: Sign-off slack of the top (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +6.6
     - +242.3
     - +6.8
     - +3.3
   * - shift
     - +227.8
     - +579.1
     - +6.8
     - +3.3

No endpoint fails, so TNS is 0 at every mode and corner. Setup at SS is
8 ps below the flow's own figure (+14.4 ps), on the crossbar to partition
paths above. Power at TT with the top bench's activity is 139.7 mW, of
which 65.8 mW is the memories' and the partitions' own power is counted in
their run. Clock latency over the top's own registers is 465.6 ps and their
skew 50.1 ps, as sign-off counts them.
