Run 8: top with separate fences, and its whole sign-off
=======================================================

The top was rebuilt from its floorplan with the route table fences cut off
above the south strip (commit 931d144), and taken through its ECO (commit
1b268cb). This is the top that the README reports.

Flow and ECO
------------

With the route table banks' fences no longer reaching into the south strip,
placement came out differently, and the band's timing with it. The global
router ended with 207 gcell edges one track over their adjusted capacity,
all with free tracks, and the detailed router with no marker. The ECO sized
or added 71 cells for slew, then one more on the new routes, and had no
setup or hold end to mend.

.. list-table:: The flow's slack on the routed top (ps)
   :header-rows: 1

   * - mode and corner
     - setup before the ECO
     - setup after
     - hold before
     - hold after
   * - func SS
     - +105.05
     - +104.95
     - +17.60
     - +17.23
   * - func FF
     - +248.34
     - +248.34
     - +7.26
     - +7.12
   * - shift SS
     - +360.69
     - +360.69
     - +17.60
     - +17.23
   * - shift FF
     - +642.72
     - +642.72
     - +7.26
     - +7.12

The project's own checks on the final netlists and layouts of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func (``make flat-timing``)
     - +72.03 ps setup at SS, +7.12 ps hold at FF, no failing endpoint
   * - flat timing, shift
     - +360.69 ps setup at SS, +7.12 ps hold at FF
   * - SLVT share (``make check-slvt``)
     - 9.7% partition, 14.1% top, 10.5% over 323,618 standard cells
   * - scan shift (``make check-scan-port``, ``check-scan-top``)
     - 4 partition chains and 35 chains through the top pass
   * - unknown control outputs after reset (``make check-xprop``)
     - none, on the RTL and both synthesized netlists
   * - floorplan and scan targets (``make check-port``, ``check-top``)
     - all pass: partition 53.1% at floorplan, channels 9.61 um
   * - drained-and-gated standard-cell power (``make check-power-ratio``)
     - 7.085 mW against 295.866 mW at full load, 2.39% (TT, 99.9% of pins
       annotated)
   * - faults (``make check-faults``, ``check-faults-flat``,
       ``check-faults-power``)
     - every bad input refused for its reason

Clock report
------------

The clock report misses two of its targets on this top::

    lclk insertion over the block                     648.4      600.0  FAIL
    lclk skew over the block                          162.6      100.0  FAIL

.. list-table:: Clock report, run 6 and run 8 (ps, SS)
   :header-rows: 1

   * - figure
     - run 6
     - run 8
     - limit
   * - lclk insertion over the block
     - 537.1
     - 648.4
     - 600
   * - lclk skew over the block
     - 61.1
     - 162.6 (116.5 at FF)
     - 100
   * - spread of the eight partition lclk pins
     - 6.6
     - 2.5
     - 30
   * - rxclk insertion and skew, worst port
     - 187.3 and 5.9
     - 186.8 and 5.9
     - 350 and 80
   * - fclk insertion and skew
     - 161.2 and 9.1
     - 166.3 and 13.4
     - 350 and 80

Every lclk group arrives between 486 and 538 ps except the 92 registers
behind the west route table gate, which arrive at 644 to 648 ps. The gate's
own clock pin is on time (316.9 ps, against 315.2 ps for the east gate), but
the tree below it has seven levels, and one of its buffers (a BUFx5 with
17.4 fF of wire) takes 80 ps. The east gate's tree over the same number of
registers in the mirrored fence arrives at 526 to 529 ps. The trunk balance
adds delay to early groups only, so it could not take 120 ps out of that
branch. This was not mended before the sign-off run, and the miss stands in
``signoff/pending``.

Sign-off
--------

``signoff run signoff/taormina_icp.toml --record`` on this top, 14 threads,
started at commit 1b268cb. Lines from its report::

    PASS  structure    7 of 7 items passed
    PASS  bench        23 of 23 items passed
    PASS  crossings    7 of 7 items passed
    PASS  coverage     4 of 4 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        12 of 12 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.5859 % (at most 1.5), 11.1 mV at u_egress.u_ram.g_bank[0].u_ram (763.453, 197.328)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

DRC read 665 windows of the die, a fifth of them, and took most of the two
hours of the run.

.. list-table:: Sign-off slack of the top (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +116.3
     - +249.2
     - +16.8
     - +6.9
   * - shift
     - +373.8
     - +648.2
     - +16.8
     - +6.9

The static drop, from the ``ir`` check's logs, is 1.59% on VDD (11.1 mV)
and 1.10% on VSS, against the top's 1.5% share. With the partition's 0.43%
the VDD drop reaches 2.02% against the 2% budget of the rail. The worst
points are again the fabric FIFO memories in the north of the center, 37 um
beyond the last VDD bump row. The grid estimate for this grid was 1.32%, so
the estimate read low by about a fifth. The memories' own grid, whose
0.12 um M5 straps over their M4 pins feed them, is the next change.

The ``routing`` check, the router's checker over the die in tiles, had not
finished when this record was written, nearly two hours into the run, so the
run has no verdict and its figures were not written to ``runs/signoff.csv``.
The flow's own detailed route of this top ended with no marker.
