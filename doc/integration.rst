Taormina-ICP integration notes
==============================

Taormina-ICP is delivered as one hardened block, ``taormina_icp``, with eight
``icp_port`` partitions inside it. It is a strip of 1,503.5 um by 212.5 um
that you place between the SerDes PHY column and the matrix-engine array. The
PHY pins of port N are on the south edge under ``u_portN``, ``lclk`` enters
at the middle of the south edge, and the fabric, AHB-Lite and ``fclk`` pins
are on the north edge over the center. The ports and registers are specified
in *Taormina-ICP interface*, and the structure in *Taormina-ICP
specification*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - requirement
   * - ``lclk``
     - SerDes TX PLL
     - 1.107 GHz (53.125 Gb/s lanes, 48-bit words)
     - The PHY transmit interface must run on this clock, because
       ``phyN_tx_data`` is timed to it.
   * - ``phyN_rxclk``
     - recovered by the PHY of port N
     - 1.107 GHz, within 200 ppm
     - Asynchronous to every other clock. Must be stable before the port is
       restarted.
   * - ``fclk``
     - accelerator fabric
     - 1.05 GHz
     - Asynchronous to every other clock. Also clocks AHB-Lite.
   * - test clock
     - tester, on every clock port in shift
     - 100 MHz
     - Scan shift only.

Inside the block, lclk has at most 600 ps of insertion and 100 ps of skew, and
rxclk and fclk at most 350 ps and 80 ps. You get the routed figures from the
clock arrival report (see `Hand-off views`_).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - notes
   * - ``lrst_n``
     - lclk
     - Resets the link layer, crossbar, credits, sequencer and control
       registers, and holds every crossing not ready.
   * - ``frst_n``
     - fclk
     - Also HRESETn of the AHB-Lite subordinate.
   * - ``phyN_rx_rst_n``
     - rxclk of port N
     - Resets the port's capture, deskew and receive FIFO. The receiver then
       hunts for markers.

Every reset is active low and asserted asynchronously. Its release is
synchronized inside the block, and most flip-flops take the synchronized reset
at a clock edge, so the domain's clock must run for a few cycles while the
reset is asserted and when you release it. The resets need no order. Each
crossing stays not ready until both of its sides are out of reset, and a
transfer may be offered in the first cycle after release. What each reset
alone does is given in *Taormina-ICP interface*, "Resets".

After ``lrst_n`` the sequencer is in RUN and injection is open. At power-up
the route table holds no valid routes, and after ``lrst_n`` alone PORT_MAP,
DATELINE, CONFIG and IRQ_ENABLE are back at their reset values. The fabric
must therefore offer no flit until software has loaded the route table and
these registers. A flit that finds an entry with a double-bit error is dropped
and counted.

PHY
---

Each port has four lanes of 48 bits in each direction, lane *k* on bits
``[48k+47:48k]`` of ``phyN_rx_data`` and ``phyN_tx_data``. The block expects
the following of the PHY:

* It delivers one received word per lane in every ``phyN_rxclk`` cycle and
  never stalls. Clock compensation is done by the block with its alignment
  markers, so the PHY must neither add nor drop words.
* Its lanes arrive at most 3 beats apart. The block deskews them.
* It takes one word per lane in every ``lclk`` cycle on transmit.
* Its receive data meet the receive budget below, counted from
  ``phyN_rxclk`` at the block's pin, and its transmit registers meet the
  transmit budget, counted from lclk at the block's registers.

While the partitions are gated, the transmit data hold their last value. If
the PHY or its partner needs transitions during that time, the chip must
provide them outside the block.

Interfaces and budgets
----------------------

The external delays below are the share of each cycle that the block leaves
to its surroundings. An input may arrive that long after the clock edge, and
an output must be valid that long before the next edge. Every budget except
PHY receive counts from the mean clock arrival at the block's registers. The
clocks of the registers outside the block must therefore arrive with the
block's insertion delay, which the clock arrival report gives.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - external delay
   * - PHY receive
     - ``phyN_rx_data``
     - ``phyN_rxclk``, at the pin
     - 360 ps
   * - PHY transmit
     - ``phyN_tx_data``
     - ``lclk``
     - 360 ps
   * - fabric
     - ``fab_in_*``, ``fab_out_*`` (192-bit valid and ready)
     - ``fclk``
     - 475 ps
   * - AHB-Lite
     - ``ahb_*`` and ``ahb_irq``
     - ``fclk``
     - 520 ps

The fabric interface moves a beat when valid and ready are both high, and
carries whole flits of 8 beats. It runs at 1.05 GHz, so traffic to or from
the chip is capped at about 950 beats per 1,000 lclk cycles. The fabric must
keep taking ejected flits whether or not its own flits can be injected,
because the link network relies on every chip draining its ejection path.

The AHB-Lite subordinate takes 32-bit word accesses only. Every access
crosses to lclk and back, so it inserts wait states. ``ahb_irq`` is an active
high level on fclk.

Supply and power grid
---------------------

The block has one supply, VDD and VSS, with no power domains. Its clocks are
gated by region, and no region is switched off. The partition grids use M1,
M2, M5, M6 and M7, with their supply pins on M7, and the top adds M5 to M7
straps outside the partitions and an M8 and M9 mesh that is fed from the
bumps and joined to the partitions' pins.

The chip's bump map was not available when the grid was designed. The block
assumes one VDD and one VSS bump every 50 um in each direction, each modeled
as the M9 strap under a 16 um pad. If your bump map is sparser, the static IR
analysis must be repeated with it. The 2% static drop limit per rail is shared
as 0.5% inside a partition and 1.5% at the top, with 3 mW assumed for each of
the 56 SRAMs.

Scan
----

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
     - 100 MHz (10 ns) on every clock port, each under its own name
     - open through their SE pins

The block has 35 chains on ``scan_in`` and ``scan_out``. Chains ``4N`` to
``4N+2`` run in lclk and chain ``4N+3`` in rxclk of partition N. Chains 32 and
33 are the top's lclk chains and chain 34 its fclk chain. Every chain lies in
one clock domain, and the clocks are not timed against each other in either
mode. Your pattern generator must therefore treat each clock as its own
capture domain.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. Timing and power through
the SRAMs rest on typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - GDS
     - ``taormina_icp`` with the partitions merged
     - layout for the chip's merge
   * - LEF
     - ``taormina_icp``, ``icp_port``
     - abstract with pins, blockages and supply pins
   * - Liberty
     - ``taormina_icp``, ``icp_port``
     - timing models at the slow and fast corners
   * - netlist
     - ``taormina_icp``, ``icp_port``
     - routed Verilog netlist
   * - SPEF
     - ``taormina_icp``, ``icp_port``
     - parasitics extracted from the routed database
   * - SDC
     - ``func`` and ``shift``
     - constraints by mode, arranged by clock and interface
   * - clock arrival report
     - routed ``taormina_icp``
     - arrival of lclk at each of the 11 regional gates and at the ``lclk``
       pin of every partition, arrival of each rxclk at its partition pin,
       insertion and skew of every clock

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
