Taormina-ICP integration notes
==============================

Taormina-ICP is delivered as one hardened block, ``taormina_icp``, that holds
eight copies of one hardened partition, ``icp_port``, placed as ``u_port0`` to
``u_port7``. You place the block as a strip between the SerDes PHY column on
its south side and the matrix-engine array on its north side. Its outline was
fixed at RTL freeze. The block is 1,506.114 um by 212.490 um and each
partition 149.742 um by 102.330 um (run 11). The ports and registers are
specified in *Taormina-ICP interface*, and the structure and its budgets in
*Taormina-ICP specification*.

Outline and pins
----------------

Every signal pin of the block is on M5, on its south or north edge. The PHY
pins of each port face its PHY, and the fabric and AHB-Lite pins face the
matrix-engine array.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place along the edge
   * - ``phyN_rx_data``, ``phyN_tx_data``, ``phyN_rxclk``, ``phyN_rx_rst_n``
     - south
     - under ``u_portN``, straight below the partition's own pins
   * - ``lclk``, ``lrst_n``
     - south
     - middle of the edge
   * - ``scan_in`` and ``scan_out`` of chains ``4N`` to ``4N+3``
     - north
     - over ``u_portN``
   * - ``fab_in_*``, ``fab_out_*``, ``ahb_*``, ``fclk``, ``frst_n``,
       ``scan_en``, ``scan_in`` and ``scan_out`` of chains 32 to 34
     - north
     - over the center, between ``u_port3`` and ``u_port4``

``u_port0`` to ``u_port3`` stand in R0 west of the center and ``u_port4`` to
``u_port7`` in MY east of it, so the strip is mirror symmetric. ``make
handoff`` checks the written abstract against this table and fails on a pin
that is off its edge or outside its span.

Metal layers and power grid
---------------------------

Each partition keeps all of its own metal, supply included, at M6 and below.
M7 over a partition belongs to the top, which uses it for its own straps and
for vertical signal routes.

.. list-table::
   :header-rows: 1

   * - layers
     - over a partition
     - over the band, the channels, the center and the route tables
   * - M1 to M6
     - the partition's rails on M1 and M2, its signals on M2 to M6, and its
       M5 and M6 straps at 2.7 um, whose M6 straps are its supply pins
     - the top's rails, signals, and M5 and M6 straps at 2.7 um
   * - M7
     - the top's 0.544 um straps at 2.7 um, which cross the partition and
       join its M6 supply pins at every crossing, and the top's vertical
       signal routes
     - the top's signals and its M7 straps
   * - M8 and M9
     - the top's mesh of 1.9 um straps at 6.25 um
     - the same mesh
   * - above M9
     - the chip's bumps
     - the chip's bumps

The block has one supply, VDD and VSS, and no power domain. Its clocks are
gated by region, and no region is switched off.

The chip's bump map was not available when the grid was designed. The mesh
assumes one VDD and one VSS bump every 50 um in each direction, with the VSS
array half a pitch from the VDD array in both directions and the first VDD row
25 um from the south edge. Each bump is modeled as the M9 strap under a 16 um
pad. If your bump map is sparser or placed differently, the static drop must
be analysed again with it.

Supply pins and static drop
---------------------------

The partition's supply pins are its M6 straps, 0.544 um wide at a 2.7 um
pitch, which run across its whole width. The block's supply pins are the straps of its M9 mesh.
``make handoff`` fails when a written abstract has its VDD or VSS pins on any
other layer, or when the partition's abstract uses metal above M6.

The static drop limit of 2% per rail is shared between the levels, because
their drops add. A partition has 0.5% and the top 1.5%. It is judged at
SS and 0.63 V. The limits assume 3 mW for each SRAM, and sign-off loads each
fabric FIFO memory of the top with 8.93 mW (14.2 mA) and each route table
memory with 6.1 mW at SS. Sign-off takes a partition's current at the middle
of each of its supply pin straps, and a memory's at the middle of each of its
M4 supply pins, so the top's figure below is read at the worst partition pin.

.. list-table:: Static drop at SS, 0.63 V, at the worst partition pin (run 16, release 1.3)
   :header-rows: 1

   * - rail
     - partition's own worst drop (0.5% at most)
     - top's drop at the worst partition pin (1.5% at most)
     - sum
     - limit
   * - VDD
     - 2.74 mV (0.434%)
     - 8.63 mV (1.37%, ``u_port3``)
     - 11.37 mV (1.80%)
     - 2% (12.6 mV)
   * - VSS
     - 2.23 mV (0.353%)
     - 9.37 mV (1.49%, ``u_port6``)
     - 11.60 mV (1.84%)
     - 2% (12.6 mV)

These partition pins are also the top's worst points on each rail. The
fabric FIFO memories on the north edge stand up to 36 um beyond the last VDD
bump row of the assumed array, and their own grid (0.6 um M5 straps with one
over the middle of the pins, and M6 straps at 1.35 um) holds them to 8.15 mV
(1.29%) on VDD in run 16. With a bump row nearer the north edge your own analysis may
read less there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source and entry point
     - frequency
   * - ``lclk``
     - SerDes TX PLL, ``lclk`` in the middle of the south edge
     - 1.107 GHz (53.125 Gb/s lanes, 48-bit words)
   * - ``rxclk0`` to ``rxclk7``
     - recovered by the PHY of port N, ``phyN_rxclk`` on the south edge under
       ``u_portN``
     - 1.107 GHz within 200 ppm, asynchronous
   * - ``fclk``
     - accelerator fabric, ``fclk`` on the north edge over the center
     - 1.05 GHz, asynchronous
   * - test clock
     - tester, on every clock port in shift
     - 100 MHz, scan shift only

The PHY transmit interface must run on ``lclk``, because ``phyN_tx_data`` is
timed to it. Each ``phyN_rxclk`` must be stable before its port is restarted.

lclk runs from its port along a balanced trunk in the south strip to eleven
regional gates, one in front of each partition's ``lclk`` pin and one in front
of each of the center, route table west and route table east regions. Each
partition's own tree starts at its ``lclk`` pin. rxclk enters each partition
beside its capture registers, and fclk enters the center from the north edge.

.. list-table:: Clock insertion and skew over every register of the block (ps)
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
     - run
   * - lclk insertion
     - 600
     - 537.0
     - 335.7
     - run 16
   * - lclk skew
     - 100
     - 49.4
     - 61.5
     - run 16
   * - spread of the eight partition ``lclk`` pins
     - 30
     - 5.5
     - 4.8
     - run 16
   * - rxclk insertion
     - 350
     - 191.0
     - 104.5
     - run 16
   * - rxclk skew
     - 80
     - 5.3
     - 6.5
     - run 16
   * - fclk insertion
     - 350
     - 170.6
     - 94.0
     - run 16
   * - fclk skew
     - 80
     - 7.1
     - 8.0
     - run 16

The clock arrival reports among the hand-off views give these figures for the
delivered layout, with the arrival at the clock and output pins of every
regional gate and at every partition clock pin.

Interfaces and budgets
----------------------

The external delays below are the share of each cycle that the block leaves
to its surroundings. An input may arrive that long after the clock edge, and
an output must be valid that long before the next edge. The PHY receive budget
counts from ``phyN_rxclk`` at the block's pin, because the top has no rxclk
register. Every other budget counts from the mean clock arrival at the
block's registers, so the clocks of your registers on the far side must arrive
with the block's insertion delay. The hand-off constraints name the register
whose clock arrives nearest that mean at SS and FF as the reference pin of
each budget.

The same external delays hold in both modes, at the mode's clock period.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - external delay
     - ``func`` period
     - ``shift`` period
   * - PHY receive
     - ``phyN_rx_data``
     - ``rxclkN``, at the pin
     - 360 ps
     - 903.1 ps
     - 10 ns
   * - PHY transmit
     - ``phyN_tx_data``
     - ``lclk``
     - 360 ps
     - 903.3 ps
     - 10 ns
   * - fabric
     - ``fab_in_*``, ``fab_out_*``
     - ``fclk``
     - 475 ps
     - 952.3 ps
     - 10 ns
   * - AHB-Lite
     - ``ahb_*``, ``ahb_irq``
     - ``fclk``
     - 520 ps
     - 952.3 ps
     - 10 ns
   * - scan chains of ``u_portN``
     - ``scan_in`` and ``scan_out`` of chains ``4N`` to ``4N+2``, and of
       ``4N+3``
     - ``lclk``, and ``rxclkN``
     - 200 ps
     - 903.3 ps
     - 10 ns
   * - scan chains of the top
     - ``scan_in`` and ``scan_out`` of chains 32 and 33, and of 34
     - ``lclk``, and ``fclk``
     - 200 ps
     - 903.3 and 952.3 ps
     - 10 ns

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, so neither mode
times it. It may change only between shift clock pulses. The resets are
asynchronous, and inside the block each one reaches its synchronizers within
900 ps of its pin.

PHY
~~~

Each port has four lanes of 48 bits in each direction, lane *k* on bits
``[48k+47:48k]`` of ``phyN_rx_data`` and ``phyN_tx_data``. The block expects
the following of the PHY:

* It delivers one received word per lane in every ``phyN_rxclk`` cycle and
  never stalls. The block compensates the clocks with its alignment markers,
  so the PHY must neither add nor drop words.
* Its lanes arrive at most 3 beats apart. The block deskews them.
* It takes one word per lane in every ``lclk`` cycle on transmit.

While the partitions are gated, the transmit data hold their last value. If
the PHY or its partner needs transitions during that time, the chip must
provide them outside the block.

Fabric and AHB-Lite
~~~~~~~~~~~~~~~~~~~

The fabric interface moves a beat when valid and ready are both high, and
carries whole flits of 8 beats. It runs at 1.05 GHz, so traffic to or from
the chip is capped at about 950 beats per 1,000 lclk cycles. The fabric must
keep taking ejected flits whether or not its own flits can be injected,
because the link network relies on every chip draining its ejection path.

The AHB-Lite subordinate takes 32-bit word accesses only. Every access
crosses to lclk and back, so it inserts wait states. ``ahb_irq`` is an active
high level on fclk.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - what it resets
   * - ``lrst_n``
     - lclk
     - the link layer, crossbar, credits, sequencer and control registers,
       and holds every crossing not ready
   * - ``frst_n``
     - fclk
     - the AHB-Lite subordinate (it is also HRESETn) and the fclk sides of
       the fabric FIFOs
   * - ``phyN_rx_rst_n``
     - rxclk of port N
     - the port's capture, deskew and receive FIFO, after which the receiver
       hunts for markers

Every reset is active low and asserted asynchronously. Its release is
synchronized inside the block, in each domain that uses it, and most
flip-flops take the synchronized reset at a clock edge. The domain's clock must
therefore run while the reset is asserted and when you release it, for the
time given in *Taormina-ICP interface*, "Resets".

You can release the resets in any order. Each crossing stays not ready until
both of its sides are out of reset, and a transfer may be offered in the first
cycle after release. What each reset alone does is given in *Taormina-ICP
interface*, "Resets".

After ``lrst_n`` the sequencer is in RUN and injection is open. At power-up
the route table holds no valid route, and after ``lrst_n`` alone PORT_MAP,
DATELINE, CONFIG and IRQ_ENABLE are back at their reset values. The fabric
must therefore offer no flit until software has loaded the route table and
these registers. A flit that finds an entry with a double-bit error is dropped
and counted.

Scan and the shift mode
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
     - clock gates
   * - ``func``
     - 0
     - as above
     - controlled by the drain sequencer
   * - ``shift``
     - 1
     - 100 MHz (10 ns) on every clock port, each under its own name and
       asynchronous to the others
     - open through their SE pins

The block has 35 chains. Every chain lies in one clock domain, and the clocks
are not timed against each other in either mode, so your pattern generator
must treat each clock as its own capture domain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - length
   * - ``4N`` to ``4N+2``
     - ``lclk`` in ``u_portN``
     - ``scan_in`` and ``scan_out`` over ``u_portN``
     - 1,586 flops each
   * - ``4N+3``
     - ``rxclkN`` in ``u_portN``
     - ``scan_in`` and ``scan_out`` over ``u_portN``
     - 2,176 flops
   * - 32 and 33
     - ``lclk`` in the top
     - ``scan_in`` and ``scan_out`` over the center
     - 3,481 flops each
   * - 34
     - ``fclk`` in the top
     - ``scan_in`` and ``scan_out`` over the center
     - 664 flops

A shift through every chain of both final netlists passed in runs 8 to 10 and
12
(``make check-scan-port`` and ``make check-scan-top``).

Drain, reload and restart
-------------------------

Between jobs you drain the block on every chip of the job, reload it and
restart it. The commands are written to COMMAND and their states read from
STATE, as given in *Taormina-ICP interface*, "Drain, reload and restart".

#. Write STOP on every chip. Injection stops after the flit in progress,
   while the ports keep running and acknowledging. Wait until STATE reads
   STOPPED.
#. Poll STATUS on every chip in rounds. Continue until one whole round finds,
   on every chip, bits ``[7:0]`` and 16 set and bit 17 clear. Bit 17 records
   traffic since the chip's previous read of STATUS, so the first round only
   clears it. No other agent may read STATUS during the drain, since every
   read clears the bit.
#. Write GATE on every chip, and wait for GATED. From here on, an access to a
   partition's registers gets ERROR.
#. Reload the route table, PORT_MAP and DATELINE while the switch remaps the
   links. A spare port that replaces a link needs the replaced link's
   logical direction in PORT_MAP and its DATELINE bit. You can write SLEEP
   to close the center and route table gates while you wait, and WAKE before
   you write the route table.
#. Write RESTART on every chip, in any order. Each port sends init flits
   until its partner has restarted too, and STATUS bits ``[15:8]`` show the
   links that are up.

Never write GATE before the round of step 2 has passed on every chip. A chip
that gates while a neighbour still sends leaves that neighbour's flits
unacknowledged. RESTART resets the credit counters of every output to their
start values, so you need not write CREDIT_o.

Memories
--------

All 56 SRAMs are the kit's fakerams, whose Liberty holds a typical view only.
That view is read at every corner, with 10% of derate where the cells get 5%.
The following rest on it and are estimates:

* setup and hold at the SRAM pins, at both levels and in both modes, and the
  arcs of the hand-off timing views whose paths pass through an SRAM
* the clock arrival at the SRAMs in the clock reports
* the block's power, and the drained and gated power ratio

The drop analysis does not use the view. It assumes 3 mW for each SRAM. Once
characterized memories replace the fakerams, both levels need their timing,
power and drop sign-off again.

What is not signed off
----------------------

The block is not signed off. The status of each level, and the figures that
are still missed, stand in the README and the run records, and the closing
run is recorded in run 12. The following were not checked at any level:

* the static drop with the chip's own bump map, which is assumed above
* timing of the block in the chip, with your clock arrival and parasitics
* antennas, which sign-off reported as not applicable at both levels in
  run 12, because the kit has no antenna rules
* parasitics at a fast RC corner, because the kit's extraction rules hold one
  corner, so the SS and FF views and both SPEF files come from one extraction
* any SRAM figure beyond its typical view

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
database of each level after its ECO, and builds the ECOs and clock reports
first if they are missing. Each view is written in a layout tool session of
its own on two threads, two sessions at a time, and the target fails if any
view is missing or empty. In the table, LEVEL stands for ``icp_port`` or
``taormina_icp``. ``make check-faults-handoff`` shows the abstract, constraints
and GDS checks refusing faulty copies of the views.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff``
     - notes
   * - routed database
     - ``icp_port.odb``, ``taormina_icp.odb``, ``icp_port.def``,
       ``taormina_icp.def``
     - the ECO's final database, and the same layout as DEF
   * - GDS
     - ``icp_port.gds``, ``taormina_icp.gds``
     - the top's with the eight partitions merged, checked to place eight
       copies of a partition cell that holds the partition's layout
   * - abstract
     - ``icp_port.lef``, ``taormina_icp.lef``
     - every layer that a level uses is blocked over its outline, and the
       pins and supply pins are checked against the sides and layers above
   * - timing views
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF, each written with one corner loaded, from the layout
       constraints (functional clocks, ``scan_en`` free) evaluated after the
       clock tree and without driving cells
   * - netlist
     - ``icp_port.v``, ``taormina_icp.v``
     - routed netlist, without physical-only cells
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - extracted from the final database, one extraction for both
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - written after the clock tree from the routed level, with propagated
       clocks and every value as a number, and checked to source no file and
       to read no variable or installed path
   * - clock arrival reports
     - ``LEVEL_clock_slow.txt``, ``LEVEL_clock_fast.txt``
     - copied from ``make clock-report-port`` and ``make clock-report-top``.
       The top's gives every regional gate and partition pin, lclk insertion
       and skew over every lclk register, the spread of the eight partition
       pins, and rxclk and fclk insertion and skew.
