Run 13: the fabric FIFO memories' grid and release 1.1
=======================================================

Release 1.0 missed one target, the top's share of the static drop on VDD:
sign-off read 9.96 mV (1.58%) at the fabric FIFO memory
``u_ingress.u_ram.g_bank[2].u_ram``, on the north edge of the center, against
9.45 mV (1.5%). This run finds where that drop builds up, changes the
memories' grid at its cause (commit 4d37aa0), and closes with
``make signoff`` from a clean checkout at commit 85d3ffe.

.. image:: r13_top_layout.png
   :alt: the routed top of the closing run after its ECO, without the supply grid
   :width: 100%

The picture is the routed top of the closing run after its ECO, scaled to
1,000 pixels.

Where the drop builds up
------------------------

Sign-off's ``ir`` report of release 1.0 (run 12's closing run, commit
1cabc53) gives a voltage for the supply terminal of every instance and the
current in every grid segment. Its eight worst VDD points::

    9.96 mV  1.581%  u_ingress.u_ram.g_bank[2].u_ram   (741.451, 197.328)
    9.70 mV  1.539%  u_egress.u_ram.g_bank[0].u_ram    (764.785, 197.328)
    9.29 mV  1.475%  u_egress.u_ram.g_bank[1].u_ram    (788.118, 197.328)
    9.04 mV  1.435%  u_ingress.u_ram.g_bank[1].u_ram   (718.118, 197.328)
    8.64 mV  1.372%  u_egress.u_ram.g_bank[2].u_ram    (811.451, 197.328)
    8.62 mV  1.368%  u_port3                           (598.647, 59.913)
    8.57 mV  1.360%  u_ingress.u_ram.g_bank[0].u_ram   (694.785, 197.328)
    8.40 mV  1.333%  clkbuf_leaf_153__10323_           (748.764, 208.710)

The six fabric FIFO memories are six of the seven worst points. Each draws
8.93 mW at SS (14.2 mA) and stands between y = 183.4 and 211.4 um, north of
the last VDD bump row (feed points from y = 168.6 to 181.4 um). The worst
drop of the cells over the same stretch of the center (x = 700 to 830 um)
rises with the distance from that row:

.. list-table:: VDD drop of the cells north of the last VDD bump row (run 12, sign-off ``ir``)
   :header-rows: 1

   * - y (um)
     - 175
     - 183
     - 190
     - 200
     - 208.7
   * - worst drop (mV)
     - 2.9
     - 4.4
     - 6.1
     - 7.6
     - 8.4

So 5.5 mV builds up in the M9, M8 and M7 mesh north of the bump row, and
the memories add 1.6 mV of their own above the cells beside them. The
current file shows where: sign-off takes a memory's current at the middle
of each of its 18 M4 VDD pins (x = 741.451 um for the worst one), and the
nearest VDD straps of the grid stood 0.70 and 0.65 um away on either side.
The current of each pin (0.79 mA) ran through 0.7 um of a 0.096 um pin
(about 3.5 ohms) and a five-cut via to a 0.312 um M5 strap, then through
five-cut vias to the core's M6 straps at 2.7 um, of which ten cross a
memory.

Changes
-------

* The route table memories keep their grid.
* The fabric FIFO memories get a grid of their own (commit 4d37aa0): M5
  straps of 0.6 um at 1.344 um, placed so that a VDD strap stands over the
  middle of the pins, with ten-cut vias to M4 and to M6, and M6 straps at
  1.35 um over the memory, twice the core's, each joined to the M7 straps
  with the core's cut pitch.

Each part was sized on sign-off's own drop model, loaded with run 12's
instance power, bump feed points and layer resistance, on run 12's routed
layout with only the supply grid rebuilt. These figures are estimates:

.. list-table:: Estimated VDD drop, run 12's layout with the grid rebuilt
   :header-rows: 1

   * - grid over the fabric FIFO memories
     - worst memory (mV)
     - top's worst point (mV)
   * - run 12's, rebuilt (the model's check)
     - 9.96
     - 9.96, as sign-off
   * - straps moved, a VDD strap over the middle of the pins
     - 9.23
     - 9.23
   * - and 0.6 um wide
     - 8.75
     - 8.75
   * - and M6 at 1.35 um (kept)
     - 8.16
     - 8.62, at ``u_port3``

On VSS the memories read 3.6 to 5.9 mV in run 12, since a VSS bump row
lies at y = 200 um. The same model read 2.6 to 5.5 mV there with the kept
grid, and the rail's worst point stayed at ``u_port6`` (9.35 mV), both
estimates.

The mesh north of the bump row (the second candidate) and moving the memory
row toward it (the third) were not needed, and were not tried.

Closing run
-----------

``make signoff`` ran from a clean clone of commit 85d3ffe with an empty
build folder and an empty HOME, at 8 flow threads, from 02:22 to 05:33,
3 hours 11 minutes, and exited 0. Two earlier starts that day stopped within
ten minutes and were not used: the first (commit 4d37aa0) would have
failed the top, since ``signoff/pending`` still listed its drop, and the
second (commit af164ab) ran the sign-off with the release bars and a record
together, which sign-off refuses ("CI and releases compare figures with the
record; write it in a run of your own"). Commit 85d3ffe records each level
in ``make signoff`` and leaves the release bars to ``make release-signoff``.

The flow's ECOs end as in run 12 at the partition (+3.90 ps setup at SS,
+1.49 ps hold at FF, in the flow's extraction) and at +57.54 ps and +5.46 ps
at the top, with no router marker at either level. The top's global route
read 161 tracks over on 154 gcell edges (run 12: 117 on 115), with its
tightest spot in the band at (787.7, 156.2) um and none over the memories,
and 1,195 tracks on 1,187 edges after the timing repair at global route,
all with free tracks (run 12: 1,323 on 1,292).

``signoff run signoff/icp_port.toml -j 6 --record``, 26 minutes::

    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS icp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is the same build as in run 12, and every figure repeats:
setup +4.78 ps at SS and +75.85 ps at FF, hold +6.83 ps and +0.67 ps, shift
setup +556.84 ps and +739.84 ps, 67.42 mW at SS, drop 0.430% on VDD and
0.397% on VSS, mutants 28 of 30 and 19 of 20 in control logic.

``signoff run signoff/taormina_icp.toml -j 11 --record``, 2 hours 40
minutes, most of it in the deck's 665 windows::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.3676 % (at most 1.5), 8.62 mV at u_port3 (598.647, 59.913)
            drop/VSS: 1.4841 % (at most 1.5), 9.35 mV at u_port6 (1226.34, 59.273)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS taormina_icp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

In its voltage file the worst fabric FIFO memory reads 8.16 mV
(``u_egress.u_ram.g_bank[0]``) and ``u_ingress.u_ram.g_bank[2]`` 8.06 mV,
as the estimate had it, and the worst cells on the north edge 8.46 mV.

.. list-table:: Drop at SS per rail, sign-off ``ir``
   :header-rows: 1

   * - figure
     - VDD, run 12
     - VDD, run 13
     - VSS, run 12
     - VSS, run 13
   * - top's worst point
     - 9.96 mV (1.58%), ``u_ingress.u_ram.g_bank[2]``
     - 8.62 mV (1.37%), ``u_port3``
     - 9.35 mV (1.48%), ``u_port6``
     - 9.35 mV (1.48%), ``u_port6``
   * - top at the worst partition pin
     - 8.62 mV (1.37%), ``u_port3``
     - 8.62 mV (1.37%), ``u_port3``
     - 9.35 mV (1.48%), ``u_port6``
     - 9.35 mV (1.48%), ``u_port6``
   * - worst fabric FIFO memory
     - 9.96 mV (1.58%)
     - 8.16 mV (1.30%)
     - 5.93 mV
     - 5.48 mV
   * - partition's own worst
     - 2.71 mV (0.430%)
     - 2.71 mV (0.430%)
     - 2.50 mV (0.397%)
     - 2.50 mV (0.397%)
   * - sum at the partition pin (2% at most)
     - 11.33 mV (1.80%)
     - 11.33 mV (1.80%)
     - 11.85 mV (1.88%)
     - 11.85 mV (1.88%)

.. list-table:: Top sign-off slack (ps), WNS; TNS is 0 everywhere
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func, run 12
     - +66.55
     - +252.16
     - +18.63
     - +7.76
   * - func, run 13
     - +76.51
     - +257.52
     - +19.34
     - +5.39
   * - shift, run 13
     - +418.19
     - +666.06
     - +19.34
     - +5.39

Setup gained 10 ps at SS. Hold at FF lost 2.4 ps against run 12, on the
input path from ``ahb_hwdata[0]`` to ``u_ahb.request_data[0]``, which does
not pass the memories. The top's mutant check caught 29 of 30 and 18 of 20
in control logic, with lines at 99.87% and branches at 99.68%.

The project's own checks ran beside the top's sign-off at 3 threads, and all
passed:

.. list-table:: Block figures, closing run
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - flat setup, func (WNS; TNS 0)
     - +56.39 ps
     - +254.71 ps
     - 0
   * - flat hold, func (WNS; TNS 0)
     - +17.91 ps
     - +5.59 ps
     - 0
   * - flat setup, shift (WNS; TNS 0)
     - +382.14 ps
     - +634.58 ps
     - 0
   * - lclk insertion and skew over every lclk register
     - 527.8 and 41.5 ps
     - 340.5 and 70.0 ps
     - 600 and 100 ps
   * - spread of the eight partition lclk pins
     - 4.0 ps
     - 3.0 ps
     - 30 ps
   * - rxclk insertion and skew
     - 199.6 and 5.7 ps
     - 107.1 and 5.5 ps
     - 350 and 80 ps
   * - fclk insertion and skew
     - 163.7 and 12.2 ps
     - 89.7 and 9.8 ps
     - 350 and 80 ps

SLVT share: 9.1% of the partition's standard cells, 16.3% of the top's and
10.4% over the block (limit 28%). Standard-cell power drained and gated:
7.22 mW against 298.52 mW at full load, 2.42% (limit 15%, TT). The scan
shift passed through all 4 chains of the partition and all 35 of the block,
the four-state check and the floorplan checks passed at both levels, and
``make check-faults``, ``make check-faults-flat`` and
``make check-faults-power`` refused every fault.

Release runs
------------

``make release-signoff`` ran ``signoff run --release`` on the closing run's
databases, each level into a folder of its own, at 14 jobs::

    SIGNOFF PASS icp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS taormina_icp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 13 minutes and the top's 2 hours 25 minutes. Each compared its
figures with those that the closing run had recorded (``record``), and
nothing stood open in ``signoff/pending``.

Hand-off
--------

``make handoff`` on the closing run's databases wrote every view of both
levels in 3 minutes 50 seconds (``HANDOFF PASS``): databases, GDS, DEF,
abstracts with their supply pins on M6 (partition) and M9 (top), timing
views at SS, TT and FF each from a session of its own, SPEF, netlists,
constraints of both modes and the clock reports. It ran beside the
partition's release run.

CI
--

``make ci`` passed on a clean clone of commit 2bea0c0 with an empty HOME in
24 minutes 49 seconds, niced beside the closing run's top sign-off, so that
time is not the check's own. The last figure taken alone is the one from
continuous integration at commit 94f6f3e, 12 minutes 16 seconds, under the
20 minutes aimed at, with no check dropped since.

Not done
--------

* The mesh north of the last VDD bump row and the memory row's place were
  not changed, since the memories' own grid met the share.
