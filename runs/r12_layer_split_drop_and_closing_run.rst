Run 12: the layer split, the drop at SS and the closing run
============================================================

The limits now judge the static drop at SS (0.63 V), hold the partition's
supply metal to M6 and below, and bound both outlines. Three top layouts
were built to size the partition's supply pins against the top's drop
analysis (attempts A, C and E below), and the last one went into the closing
run, ``make signoff`` from a clean checkout at commit b3b18f4.

.. image:: r12_top_layout.png
   :alt: the routed top of the closing run after its ECO, without the supply grid
   :width: 100%

The picture is the routed top of the closing run after its ECO, scaled to
1,000 pixels.

Changes
-------

* Outlines (commit 8d0002f). The partition is fixed at 149.742 x 102.330 um
  and the top at 1,506.114 x 212.490 um. The partition's netlist starts at
  53.0% of its core, and the floorplan check allows 1.5 points around 53%.
* Layer split (commit d794bbe). The partition's supply pins are its M6
  straps again, now at 2.7 um (37 pins a rail instead of 19), and the top's
  M7 straps cross the partitions and join the pins at every crossing. The
  floorplan check refuses partition supply metal above M6 and is shown to
  fail on a copy with one M7 strap (``make check-port-supply-layer``).
* Cuts at the crossings (commit 176f99c). The top's M6 to M7 arrays over a
  partition keep their cuts at 80 nm both ways, 21 cuts on a 0.288 um pin
  where the core grid's pitch gives 6. A hook after the grid takes off the
  38 vias and strap ends that stood 60 nm from ``u_port4``, which the router
  had marked for M6 spacing to the partition.
* Stacked repair buffers (commit 63f2811), below.
* Wider pins (commit 03c0973). The partition's M6 straps are 0.544 um, the
  layer's widest, with 42 cuts at each crossing.

Global-route overflow and the layer split
-----------------------------------------

Run 11's overflow (2,881, against 91 in run 10) was not kept as a map. To
find where closing M7 over the partitions puts it, the placed and clock-tree
top of attempt C was routed globally twice from the same database, once as
built and once with an M7 obstruction over each partition, as the M7 pins
of run 11 made the partition's abstract::

    layer   M7 open   M7 closed
    M2          18          87
    M3           4          14
    M4          63         309
    M5           0          10
    M6           9          55
    M7           2           4
    total       96         479

With M7 closed, M7 demand falls by about 10,000 gcell tracks, and the
overflow that appears lies in the band, on the horizontal layers, almost
all of it (424 of 479) at the two edges of the center (x = 673 and 832 um),
where the buses of four partitions meet the crossbar. The wires that had
crossed a partition on M7 now turn along the band to the channels. The top
does route over the partitions, on M7 only. With the pins back on M6 the
flow's global route of the closing run reads 117 (M4 76, M2 30, M6 10, M7 1),
115 gcell edges each over its adjusted capacity by one or two tracks, all with
free tracks, near run 10's 91. The same placement-to-route flow gave totals from
45 to 1,323 over this session's four top layouts, so one run's total is a
weak measure, and the controlled pair above carries the cause.

Top setup: stacked repair buffers
---------------------------------

Run 11's ECO ended 11.5 ps short on ``u_alloc.grant_vc[1]`` to
``u_port0/xb_rx_grant_vc[1]``. Tracing that net through the placed top
showed where the chain came from: the placement repair's setup rounds
(``repair_timing -setup``, then two more rounds while they gained). Each
round put a new buffer ahead of the last one at the allocator's weak driver
instead of sizing it, so eight buffers (``rebuffer4800`` to ``4804`` from
the first round, ``24485`` to ``24487`` from the second) stood within 20 um
of each other, from HB1xp67 up to BUFx6f, before the band's first repeater.
Across the top, 7,280 repair buffers drove only another repair buffer
within 5 um, while repeaters along the band stand 70 to 80 um apart.

After the repair rounds, the placement hook now takes out every repair
buffer whose single load is another repair buffer within 5 um, and sizes
the drivers again (``STACKED_BUFFER_REACH``). At placement the worst slack
stayed at +48.5 ps, and the grant path gained 5.5 ps there. After routing,
the top's ECO met setup with 67.5 ps at SS (attempt C), where run 11 had
ended at -11.5 ps.

The ten worst setup paths of the closing run's top at SS (func), from the
flow's extraction after the ECO, with the wire of every net on the path and
the buffers and inverters on it:

.. list-table:: Worst setup paths of the top, func, SS (flow extraction after the ECO)
   :header-rows: 1

   * - slack (ps)
     - data path (ps)
     - wire (um)
     - cells
     - buffers
     - from, to
   * - 58.3
     - 608.4
     - 15.3
     - 9
     - 0
     - ``u_ahb.bus_write_data[10]``, ``u_route_table.request_word[35]``
   * - 64.5
     - 598.7
     - 74.2
     - 11
     - 5
     - ``u_ahb.bus_write_data[28]``, ``u_route_table.request_word[32]``
   * - 84.0
     - 584.6
     - 79.0
     - 11
     - 4
     - ``u_ahb.bus_write_data[31]``, ``u_route_table.request_word[34]``
   * - 89.1
     - 567.9
     - 15.7
     - 9
     - 1
     - ``u_ahb.bus_write_data[10]``, ``u_route_table.request_word[38]``
   * - 94.7
     - 689.3
     - 108.6
     - 22
     - 1
     - ``u_alloc.ready_q[7]``, ``u_alloc.input_first[71]``
   * - 95.1
     - 573.6
     - 77.8
     - 10
     - 4
     - ``u_ahb.bus_write_data[31]``, ``u_route_table.request_word[33]``
   * - 101.9
     - 630.4
     - 119.2
     - 22
     - 0
     - ``u_alloc.ready_q[4]``, ``u_alloc.input_first[44]``
   * - 107.3
     - 633.3
     - 250.8
     - 21
     - 0
     - ``u_alloc.ready_q[4]``, ``u_alloc.grant[8]``
   * - 108.2
     - 625.0
     - 118.6
     - 22
     - 0
     - ``u_alloc.ready_q[4]``, ``u_alloc.input_first[43]``
   * - 114.8
     - 551.6
     - 56.0
     - 9
     - 1
     - ``u_ahb.bus_write_data[24]``, ``u_route_table.request_word[36]``

The data path runs from the launching register's clock pin and includes its
clock-to-output delay. The ten worst are logic paths inside the center
(the AHB-Lite write data through the route table's SEC-DED encoder, and the
allocator's arbitration), not band wires. The worst paths with more than
300 um of wire are the crossbar's outputs to the partitions, at 0.69 to
0.88 ps/um over the whole path, in line with the 0.74 to 0.83 ps/um of the
band's repeated wire in run 2:

.. list-table:: Worst band paths of the top, func, SS
   :header-rows: 1

   * - slack (ps)
     - data path (ps)
     - wire (um)
     - ps/um
     - buffers
     - from, to
   * - 117.1
     - 499.8
     - 405.1
     - 1.23
     - 4
     - ``u_xbar.out_data[288]``, ``u_port1/xb_tx_data[96]``
   * - 118.4
     - 481.7
     - 587.5
     - 0.82
     - 6
     - ``u_xbar.out_data[1432]``, ``u_port7/xb_tx_data[88]``
   * - 118.4
     - 517.6
     - 586.3
     - 0.88
     - 5
     - ``u_xbar.out_data[170]``, ``u_port0/xb_tx_data[170]``
   * - 129.0
     - 476.9
     - 688.1
     - 0.69
     - 6
     - ``u_xbar.out_data[1434]``, ``u_port7/xb_tx_data[90]``
   * - 132.8
     - 482.2
     - 627.3
     - 0.77
     - 10
     - ``u_xbar.out_data[1399]``, ``u_port7/xb_tx_data[55]``

Drop at SS
----------

Sign-off takes each partition's current at the middle of each of its supply
pins, so the top's drop at a partition is set by the strap from that point
to the nearest crossings with the top's M7, the cuts there, and then the
M7 to M9 mesh and the bump array. Each attempt was judged by sign-off's
``ir`` check (``--only ir`` with its own output folder) with the partition
counted at 66.95 mW, its own sign-off power at SS:

.. list-table:: Top drop at SS (sign-off ``ir``)
   :header-rows: 1

   * - attempt
     - pins
     - cuts a crossing
     - VDD
     - VSS
   * - run 10 (TT, 0.7 V, 72.0 mW)
     - 19 a rail, 0.288 um
     - 6
     - 2.29% (16.0 mV)
     - 2.45% (17.2 mV)
   * - A
     - 37 a rail, 0.288 um
     - 6
     - 1.87% (11.8 mV)
     - 2.01% (12.7 mV)
   * - C
     - 37 a rail, 0.288 um
     - 21
     - 1.76% (11.1 mV)
     - not run
   * - E, closing run
     - 37 a rail, 0.544 um
     - 42
     - 1.58% (9.96 mV) at a fabric FIFO memory; 1.37% (8.62 mV) at
       ``u_port3``
     - 1.48% (9.35 mV) at ``u_port6``

In attempt C the worst point is ``u_port3``. Its top pin takes 4.7 mA at the
partition's middle (x = 598.647 um), and 3.0 mA of it runs 0.77 um along the
0.288 um strap to the nearest VDD crossing (x = 599.420 um), about 3.0 mV;
the 21 cuts there carry 2.4 mA for about 1.0 mV. The rest of the 11.1 mV lies
in the M7 to M9 mesh and the bumps. Attempt E halves the strap's resistance
and doubles the cuts. Before the closing run, an estimate from attempt C's
currents put E near 9.3 mV on VDD at the partitions, and VSS, which had read
about 7% above VDD in runs 10 and 12 (attempt A), near 10 mV. The closing run
read 8.62 mV on VDD and 9.35 mV on VSS at the partitions, so both rails meet
the top's share there. The worst VDD point has moved to the fabric FIFO
memories on the north edge, 37 um beyond the last VDD bump row, at 9.96 mV
(1.58%), where run 9 had sized the memories' M5 straps at TT. At SS each of
them draws 4.8 mA instead of 4.3 mA.

.. list-table:: Drop per rail at the worst partition pin, closing run (SS, 0.63 V)
   :header-rows: 1

   * - rail
     - partition's own worst
     - top's, at the worst partition pin
     - sum (2% at most, 12.6 mV)
   * - VDD
     - 2.71 mV (0.430%)
     - 8.62 mV (1.37%)
     - 11.33 mV (1.80%)
   * - VSS
     - 2.50 mV (0.397%)
     - 9.35 mV (1.48%)
     - 11.85 mV (1.88%)

The partition's own drop at SS (sign-off ``ir``): 0.433% on VDD and 0.368%
on VSS with 0.288 um straps, 0.430% and 0.397% with 0.544 um straps, at a
clock buffer next to the VC memories.

Closing run
-----------

``make signoff`` ran from a clean clone of commit 1cabc53 with an empty
build folder and an empty HOME, at 8 flow threads, starting 20:05 and
ending 23:13, 3 hours 8 minutes. It exited with an error, from one of the
project's fault checks (below). A first start at commit b3b18f4 stopped after
the partition's sign-off had passed, because the top's layout ran beside it under
``make -j 2`` and the flow's makefile then started the top's floorplan before
its synthesis database existed (ORD-0007). Commit 1cabc53 runs the flow's
goals of one call in order, and the run was started again from an empty
folder.

Both levels came out as in the attempt builds: the partition's ECO ends at
+3.90 ps setup (SS) and +1.49 ps hold (FF) in the flow's extraction, and the
top's at +58.28 ps and +9.05 ps, with no router marker at either level.

``signoff run signoff/icp_port.toml -j 6 --record``, 24 minutes::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 7 (all), survivor 12 (all), survivor 108 (control)
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS icp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition sign-off slack (ps), WNS; TNS is 0 everywhere
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +4.78
     - +75.85
     - +6.83
     - +0.67
   * - shift
     - +556.84
     - +739.84
     - +6.83
     - +0.67

The partition draws 67.42 mW at SS on the workload, and its drop is 0.430%
on VDD and 0.397% on VSS.

``signoff run signoff/taormina_icp.toml -j 11 --record``:

::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 1.5814 % (at most 1.5), 9.96 mV at u_ingress.u_ram.g_bank[2].u_ram (741.451, 197.328)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 665 of the die's 3322 windows
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN taormina_icp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run took 2 hours 38 minutes, most of it in the deck's 665 windows. The
top's mutant check caught 29 of 30 and 18 of 20 in control logic (96.7% and
90%), with lines at 99.9% and branches at 99.7%.

.. list-table:: Top sign-off slack (ps), WNS; TNS is 0 everywhere
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +66.55
     - +252.16
     - +18.63
     - +7.76
   * - shift
     - +387.63
     - +653.81
     - +18.63
     - +7.76

The project's own checks ran beside the top's sign-off at 3 threads
(``make signoff-scripts``). All passed but one: ``make check-faults`` stopped at
its third fault, because the fault builder looked for the next scan input on
the first flop's output net, while in this netlist a hold buffer stands
between them beside an inverter to the flop's port. Commit ac2ce7a follows
the scan path through buffers and inverters, and the same target then refused
all five faults on the closing run's netlists (run by hand after the run, on
its files).

.. list-table:: Block figures, closing run
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - flat setup, func (WNS; TNS 0)
     - +56.39 ps
     - +249.59 ps
     - 0
   * - flat hold, func (WNS; TNS 0)
     - +17.91 ps
     - +7.29 ps
     - 0
   * - flat setup, shift (WNS; TNS 0)
     - +281.42 ps
     - +592.86 ps
     - 0
   * - lclk insertion and skew over every lclk register
     - 525.0 and 51.5 ps
     - 335.5 and 75.0 ps
     - 600 and 100 ps
   * - spread of the eight partition lclk pins
     - 6.0 ps
     - 5.0 ps
     - 30 ps
   * - rxclk insertion and skew
     - 199.6 and 5.7 ps
     - 107.1 and 5.5 ps
     - 350 and 80 ps
   * - fclk insertion and skew
     - 163.3 and 9.9 ps
     - 89.8 and 6.8 ps
     - 350 and 80 ps

SLVT share: 9.1% of the partition's standard cells, 13.6% of the top's and
9.9% over the block (limit 28%). Standard-cell power drained and gated:
7.17 mW against 299.27 mW at full load, 2.40% (limit 15%, TT). The scan shift
passed through all 4 chains of the partition and all 35 of the block, the
four-state check passed at both levels, the floorplan checks passed at both
levels (the partition at 53.0% at floorplan), and the fault checks of flat
timing, the power ratio and the supply layer refused their faulty inputs.

.. list-table:: Before and after, by class
   :header-rows: 1

   * - class
     - run 10 and 11
     - closing run
   * - partition setup, hold (sign-off)
     - +6.3 and +0.61 ps (run 10); +3.1 and +0.45 ps (run 11)
     - +4.78 and +0.67 ps
   * - top setup, hold (sign-off)
     - +6.6 and +3.3 ps (run 10); ECO stopped at -11.5 ps (run 11)
     - +66.55 and +7.76 ps
   * - partition drop
     - 0.41% at TT (run 10); 0.60% (run 11, M7 pins)
     - 0.430% at SS
   * - top drop at the partitions
     - 2.29% VDD, 2.45% VSS at TT (run 10)
     - 1.37% VDD, 1.48% VSS at SS
   * - top drop, worst point
     - as above
     - 1.58% VDD at a fabric FIFO memory
   * - global-route overflow
     - 91 (run 10), 2,881 (run 11)
     - 117
   * - SLVT share, block
     - 12.7% (run 10)
     - 9.9%
   * - CI
     - 24 minutes (b75f48e)
     - 22.5 minutes (1cabc53), run niced beside the closing run's top
       sign-off

Not done
--------

* The top's drop share on VDD at the fabric FIFO memories (1.58% against
  1.5%) is listed in ``signoff/pending``. The grid over those memories was not
  changed in this run.
* The fabric FIFOs' read-side reset split (design review, findings) stays
  open: no bench run fails on it, and a zero-delay simulation cannot show it.
* The hand-off views were written from the closing run's databases after its
  sign-off (``make handoff``, 2 minutes 42 seconds, every view written).
* ``signoff run --release`` passed for the partition (29 checks, its own
  output folder) and was not run for the top, which has an open item.
* The mutant checks' survivors are those that the design review lists.
