Taormina-ICP specification
==========================

Taormina-ICP connects one accelerator chip to its twisted 3D torus. It has
eight link ports and one fabric port toward the chip. Six link ports carry the
torus links, and the other two are spares that the optical circuit switch
patches in where a link has failed. Each link port moves one 192-bit beat per
cycle in each direction, so a 192-byte flit takes 8 cycles.

A flit that arrives on a link port leaves on another one through a central
9x9 crossbar. A flit from the chip gets its source route from the injection
route table, and a flit whose route ends here leaves on the fabric port.
Between jobs the switch remaps links. You then drain the block, reload its
route table and restart its ports.

What is seen at the ports and registers, the flit format and the link protocol
are given in *Taormina-ICP interface*. This document gives the structure of
the block and the derivations behind its sizes, budgets and floorplan.

Levels and partitions
---------------------

The block is hardened as a top level and one partition. The partition is
hardened once and placed eight times as ``u_port0`` to ``u_port7``. Crossbar
port N is ``u_portN`` and crossbar port 8 is the fabric.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - planned instances
     - SRAM macros
   * - ``icp_port``
     - PHY capture and deskew, receive FIFO, CRC check, VC buffers, transmit
       path, replay buffer, port registers
     - about 25,000 each, 200,000 for eight
     - 6 each, 48 for eight
   * - ``taormina_icp``
     - crossbar and allocator, injection and ejection paths, route table,
       fabric FIFOs, AHB-Lite registers, drain sequencer, lclk trunk and
       regional gates, band repeaters
     - about 20,000
     - 8

The block therefore holds about 220,000 placed instances and 56 SRAM macros.
The instance counts are estimates until the first synthesis.

Data flow
---------

Receive path
~~~~~~~~~~~~

A flit received on link port N stays inside ``u_portN`` until it is granted
the crossbar.

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - function
   * - capture
     - rxclk
     - registers the four 48-bit lanes at the partition's south pins
   * - deskew
     - rxclk
     - delays each lane by 0 to 3 beats so that the markers line up, forms
       192-bit beats and drops markers
   * - receive FIFO
     - rxclk to lclk
     - flip-flop FIFO of ``RX_FIFO_DEPTH`` entries with cyclic Gray pointers
   * - CRC check
     - lclk
     - CRC-64 over the flit, sequence check, ack and credit extraction
   * - VC buffers
     - lclk
     - 16 flit slots shared by four VCs, in three 128x64 two-port SRAMs
   * - crossbar request
     - lclk
     - logical direction and turn bit of each VC's head flit, from its hop
       list

Crossbar and allocator
~~~~~~~~~~~~~~~~~~~~~~

The crossbar and allocator are in the top. A grant gives one input VC an
output for one whole flit. The next grant is computed while the current flit
passes, so a busy output has no idle cycle. The allocator translates the
logical direction of each request into a physical port through PORT_MAP, and
chooses the flit's VC on the next link with the dateline rule (see `Deadlock
freedom`_).

Each output partition drives ``xb_tx_ready``, with which it holds off the next
flit for one cycle when a marker is due, and for as long as a replay or a link
start runs or 32 flits wait for their acknowledgement. The allocator keeps the
credits of every output centrally. The partner's 16 slots are split into one
reserved slot per VC and a pool of 12. A grant takes a credit, and a credit
total read from a received header by the output's own partition gives it
back. Handshake timing and the arbitration
order are in *Taormina-ICP interface*, "Crossbar timing" and "Credits".

Transmit path
~~~~~~~~~~~~~

The transmit path takes beats from the crossbar, advances the hop list, gives
the flit its sequence number and writes every beat into the replay buffer
(three 256x64 single-port SRAMs, 32 flits). The link control fields are
written into the header after the replay buffer, on every transmission, and
the CRC-64 is computed after them. A replayed flit therefore carries the
current acknowledgement and credits, and a lost header loses no credit because
the credit fields are running totals. When no data flit waits, an idle flit is
sent in its place.

A replay request makes the transmitter finish the flit in progress and send
again from the oldest unacknowledged flit. No new beat is written into the
replay buffer while it is read, so one SRAM port is enough.

Injection and ejection
~~~~~~~~~~~~~~~~~~~~~~

The injection path runs in the center of the top. A flit from the fabric
crosses from fclk to lclk in the ingress FIFO (three 64x64 two-clock SRAMs).
Its 12-bit destination is looked up in the route table, which holds 4,096
hop lists of 32 bits with 7 check bits each in two 2048x39 SRAMs. A single-bit
error is corrected, and a double-bit error drops the flit. The lookup is
pipelined and takes 11 cycles from issue to result. A queue of three flits is
looked up ahead of crossbar input 8, because the flit whose lookup is issued
after a grant is the head two grants later, 16 cycles on at full rate. The
lookup therefore adds a few cycles to injection latency only. The flit then
enters crossbar input 8. A flit whose hop list is empty leaves through the
egress FIFO (three 64x64 two-clock SRAMs) on the fabric port.

The fabric carries one beat per fclk cycle, which is 0.95 beats per lclk
cycle (1.05 GHz against 1.107 GHz), and injection takes it in full. With a
beat offered in every fclk cycle to eight one-hop routes and every output
free, 1.000 beats per fclk cycle were taken over 40,000 fclk cycles (top bench
``test=inject_rate``, ``make bench-runs``). Line rate is therefore a property
of transit traffic between link ports.

Loops and link latency
----------------------

Ack loop
~~~~~~~~

The replay depth of 32 flits is sized from the ack loop, so the loop is a
fixed budget. From the last beat of a flit at the RX PHY pins to its sequence
number leaving on the TX pins of the same port, at most 23 lclk cycles may
pass, also while a replay runs.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - capture and deskew
     - 2
   * - receive FIFO (write, two-flop pointer synchronizer, read)
     - 4
   * - CRC-64 of the last beat and compare
     - 2
   * - sequence check and ack register
     - 1
   * - wait for the next transmitted header
     - 8 at most
   * - header fields, CRC and output register
     - 2
   * - total
     - 19 at most

The 4 spare cycles cover the slow phase of the crossing and a marker beat in
the transmitted stream.

Credit loop
~~~~~~~~~~~

A slot at the link partner is taken at the grant and freed when the partner
reads the flit toward its own crossbar. The credit then waits for the
partner's next header, crosses the link, and counts here only once that
header's flit has passed its CRC check. The loop is about 49 cycles of
pipeline in the two chips plus 2L, where L is the one-way link latency (PHY
and channel) in lclk cycles.

The partner's 16 slots hold 128 cycles of line rate. Full rate therefore holds
while 49 + 2L stays below 128, which is up to L of about 35 cycles with 9
cycles to spare. Note that a single VC can hold at most its reserved slot and
the whole pool, 13 slots or 104 cycles, so a flow that is held to one VC keeps
full rate up to L of about 27 cycles. The benches model the partner 16 cycles
away, with a real 16-slot buffer that returns credits only in its headers.

Replay loop
~~~~~~~~~~~

A flit stays in the replay buffer from its transmission until its
acknowledgement returns, which takes about 49 + 2L cycles as well. The buffer
holds 256 cycles of line rate, so replay never limits the rate before credits
do. A waiting receiver repeats its replay request every 256 cycles, and this
interval must be longer than the replay round trip, so replay works up to L of
about 100 cycles.

A replay sends again every flit that the sender holds. When the receiver has
accepted flits whose acknowledgement had not reached the sender when the
replay began, as after a bad idle flit on a busy link, the replay begins with
duplicates of them. The receiver drops a data flit up to 32 behind *E* as a
duplicate and asks for nothing, and a good idle flit with ``seq = E`` ends its
wait, so one bit error costs one replay. A duplicate lags *E* by 32 at most
and a flit after a gap leads it by 31 at most, because the sender holds 32
flits, and the two cases therefore never meet modulo 256. The rules are in
*Taormina-ICP interface*, "Receiving".

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

The PHY delivers a beat in every rxclk cycle and cannot be stalled, so the
receive FIFO must absorb the difference between rxclk and lclk by itself. A
written beat is seen by the reader 4 to 5 cycles later. The two ends of a link
run from separate PLLs of 200 ppm each, so rxclk can run 400 ppm faster than
lclk. Between two markers, at most 2,041 beats apart, that gains 0.82 beat,
which the dropped marker then returns. At most 5 + 1 = 6 entries are in use,
so 6 is the least safe depth.

The pointers are Johnson counters of ``RX_FIFO_DEPTH`` bits. Each steps
through 2 x ``RX_FIFO_DEPTH`` code words, and every step, the wrap included,
changes exactly one bit. A cyclic Gray code needs an even number of words,
and a Johnson counter has one at every depth, so ``RX_FIFO_DEPTH`` can be 6, 7
or 8. It is chosen after trial synthesis, and ``make bench-depths`` runs the
partition bench at all three.

Markers and deskew
~~~~~~~~~~~~~~~~~~

The alignment marker is also the skip beat. The deskew stage drops it, which
gives the receive FIFO the spare write cycle that it needs. The transmitter
sends at least one marker every 2,048 beats. With the reset value of CONFIG
(255 flits between markers) the interval is 2,041 beats, and any smaller value
only shortens it.

Lanes can arrive up to 3 beats apart. Each lane's deskew delay is 0 to 3
beats, and the receiver hunts over a window of 4 beats. The marker values and
the match rule are in *Taormina-ICP interface*, "Alignment markers".

Memories
--------

All 56 macros are kit fakerams with typical-only Liberty, so every timing and
power figure through them is an estimate. Each one stands behind a wrapper
with its own behavioral model, because some of the kit's models are stubs or
have other ports. The macros block M1 to M4, have their pins on the left edge
on M4, and are placed in R0 or MY only.

.. list-table::
   :header-rows: 1

   * - use
     - kit cell
     - size (um)
     - count
     - level
   * - replay buffer
     - fakeram_256x64
     - 16.72 x 42.0
     - 3 per partition, 24
     - ``icp_port``
   * - VC buffers
     - fakeregfile_128x64 (both clocks lclk)
     - 8.36 x 33.6
     - 3 per partition, 24
     - ``icp_port``
   * - route table
     - fakeram7_2048x39
     - 20.33 x 166.6
     - 2
     - ``taormina_icp``
   * - ingress and egress FIFOs
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 6
     - ``taormina_icp``

Three 64-bit macros side by side make one 192-bit beat per row. The VC
buffers hold 128 beats (16 flits), the replay buffer 256 beats (32 flits) and
each fabric FIFO 64 beats (8 flits).

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock (SDC name)
     - source and port
     - period
     - clocks
   * - ``lclk``
     - SerDes TX PLL, ``lclk`` at the middle of the south edge
     - 0.9033 ns (1.107 GHz)
     - link layer, crossbar, allocator, route table, drain sequencer, lclk
       sides of every crossing
   * - ``rxclk0`` to ``rxclk7`` (``rxclk`` in the partition)
     - recovered by the PHY, ``phyN_rxclk`` on the south edge under
       ``u_portN``
     - 0.9031 ns (1.107 GHz + 200 ppm)
     - capture, deskew and the write side of the receive FIFO
   * - ``fclk``
     - accelerator fabric, ``fclk`` on the north edge over the center
     - 0.9523 ns (1.05 GHz)
     - fclk sides of the fabric FIFOs, AHB-Lite registers

The clocks are asynchronous to each other. Every crossing is a FIFO with Gray
pointers, a request and response handshake, or a two-stage synchronizer on a
control or status bit. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
both modes.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - release synchronized in
   * - ``lrst_n``
     - lclk
     - each partition and the top
   * - ``phyN_rx_rst_n`` (``rx_rst_n`` in the partition)
     - rxclkN
     - ``u_portN``
   * - ``frst_n`` (also HRESETn)
     - fclk
     - the top

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer. Every other flip-flop has a synchronous reset or none,
because ASAP7 has no scan flip-flop with an asynchronous reset. A reset that is
asserted close to a clock edge can reach some of those flip-flops one cycle
later than the rest. The read sides of the fabric FIFOs and both sides of the
AHB-Lite handshake face logic that still runs when their reset is asserted, so
there the synchronized reset passes through two more stages, and each of those
register groups enters reset on one clock edge. Elsewhere a split of one cycle
does no harm (*Taormina-ICP design review*, "Findings during implementation").
Each crossing resets as a unit, so that no interface accepts a transfer while
the logic behind it is in reset. The AHB-Lite bridge samples an address phase
from the first fclk edge after HRESETn is released, as the protocol allows,
and holds the transfer in its data phase until the crossing is out of reset.
The center side of a fabric FIFO can have its
clock stopped through a whole reset (``frst_n`` in SLEEP), and its registers
then take the reset only when the clock runs again. The write side of each
fabric FIFO is therefore released only after the read side's synchronizer has
released, and the read side turns ready a cycle after it has seen the write
side out of reset, because its flit count lags the synchronized write pointer
by a cycle. What a reset of one domain alone does is given in *Taormina-ICP
interface*, "Resets".

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - scan_en
     - clock gates
   * - ``func``
     - as above
     - 0
     - controlled by the drain sequencer
   * - ``shift``
     - every clock port at 10 ns from the tester, each clock under its own
       name and asynchronous to the others
     - 1
     - open through their SE pins

Every scan chain lies in one clock domain. Keeping the clocks apart in shift
avoids hold repair on paths that cross domains, which would otherwise load the
functional crossings with delay cells.

Regional clock gates and the drain
----------------------------------

The lclk trunk has a regional gate in front of the ``lclk`` pin of each
partition and in front of three top regions: the center datapath, route table
west and route table east. Each gate is an ICG cell with SE tied to
``scan_en``. The control region of the top is never gated. It holds the drain
sequencer, the enable registers, the lclk side of AHB-Lite, the register bus
master and the allocator's credit counters.

Each gate's enable comes from a flip-flop beside the gate in the south strip.
That flip-flop is clocked from an ungated tap within the skew window of the
leaves, while the gate itself is clocked about 200 ps earlier, so the short
path from flip-flop to gate has about half a period. The sequencer registers
the decoded enables in the control region and drives them over the half-strip
wire to the enable flip-flops in one full cycle. Every enable flip-flop loads
on the same edge, so all eight ports stop on the same lclk edge and the credit
snapshot is consistent.

Draining is kept apart from stopping the clocks. STOP only closes injection.
The ports keep running and acknowledging, because a neighbour chip may still
send, and a port that stopped would strand the neighbour's unacknowledged
flits. You poll every chip until every port is idle, injection has stopped,
and no chip has seen traffic since its previous poll (STATUS bit 17). Only
then does GATE close the eight partition gates. Before it clears any enable,
the sequencer refuses new accesses to the affected regions with an ERROR
response and waits for an outstanding access to end, so no AHB-Lite transfer
can hang on a stopped clock. The center and route table regions stay open
while the partitions are gated, so that you can reload the route table and the
control registers. SLEEP closes them too. The drained and gated power target
is judged in GATED, the state in which every reload happens, and the figure in
SLEEP is given beside it. The commands and states are in
*Taormina-ICP interface*, "Drain, reload and restart".

Floorplan
---------

The block is a strip of about 7:1 between the SerDes PHY column on its south
edge and the matrix-engine array on its north edge, whose spacing fixes its
height. The first estimate was 1,426 um by 203 um (about 290,000 um2). The
outline follows from the partition's synthesized area at 53% utilization, the
channels, the band and the center, and was fixed at RTL freeze. The regions
below give the plan's widths; the built strip is wider, because the partition
came out larger.

.. list-table:: Outline at RTL freeze (``flow/scripts/icp_port_outline.tcl`` and ``flow/scripts/taormina_icp_outline.tcl``)
   :header-rows: 1

   * - item
     - size
   * - partition die
     - 149.418 um by 102.330 um (15,290 um2), core inset 1.08 um
   * - channels between partitions, and beside the center and route tables
     - 10 of 9.6 um
   * - center and route table regions
     - 140 um and 2 x 35 um
   * - south strip and band
     - 8 um and 100 um
   * - top die
     - 1,503.522 um by 212.490 um (319,483 um2), core inset 1.08 um

.. list-table:: Regions from west to east
   :header-rows: 1

   * - region
     - width (um)
     - x (um)
     - contents
   * - route table west
     - 35
     - 0 to 35
     - one 2048x39 SRAM and its access registers
   * - P0 to P3
     - 4 x 140, channels of 12
     - 35 to 631
     - ``u_port0`` to ``u_port3``
   * - center
     - 140
     - 643 to 783
     - crossbar, allocator, injection and ejection paths, fabric FIFOs,
       AHB-Lite, control region, lclk root
   * - P4 to P7
     - 4 x 140, channels of 12
     - 795 to 1,391
     - ``u_port4`` to ``u_port7``, placed MY so that the strip is mirror
       symmetric
   * - route table east
     - 35
     - 1,391 to 1,426
     - the other 2048x39 SRAM

.. list-table:: Rows from south to north
   :header-rows: 1

   * - row
     - height (um)
     - contents
   * - south strip
     - 8
     - port buffers for the PHY pins, lclk trunk, regional gates and their
       enable flip-flops
   * - partitions
     - 95
     - the eight partitions
   * - band
     - 100
     - buses between the partitions and the crossbar, their repeaters

The center and route table regions take the whole height above the south
strip. The route table SRAMs, 166.6 um tall, stand at the two ends of the
strip. In the center they would stand across the band, and the crossbar buses
would have to pass them on M6 alone.

Partition
~~~~~~~~~

A partition is 140 um by 95 um (13,300 um2) at a starting utilization of 53%,
counting standard cells and macros over the core. Its six macros take about
2,950 um2 (22%), which leaves about 4,100 um2 for standard cells. The receive
path runs up the west half and the transmit path down the east half. The VC
buffers stand beside the receive path and the replay SRAMs beside the transmit
path, each with its pins toward the logic that it serves.

The PHY pins, ``rxclk`` and ``lclk`` are on the partition's south edge, above
the die pins of its port, with ``lclk`` in the middle of the edge. The
crossbar, control and scan pins are on the north edge. At the top, the PHY
pins of port N are on the south edge under ``u_portN``, and the fabric,
AHB-Lite and ``fclk`` pins are on the north edge over the center. Channels
between partitions are at most 12 um wide. A partition keeps all its metal,
supply straps and pins included, at M6 and below. Everything above a partition
belongs to the top, which routes signals up to M7 and crosses each partition
with its M7 supply straps.

Band
~~~~

Over the partitions the top can route only on vertical M7, so the buses run
along the band on the horizontal layers M4 and M6. At 100 um the band has
2,083 tracks on M4 (48 nm pitch) and 1,562 on M6 (64 nm pitch), 3,645 in all.

Each partition exchanges about 215 bits each way with the crossbar, so the
four partitions of one side bring about 1,720 wires to the edge of the center.
Route table access adds about 100 more. That is about 1,820 of 3,645 tracks,
50% before power straps, against a limit of 60% after them. The register bus
and control pins listed in *Taormina-ICP interface*, "Partition icp_port",
are 80 wires per partition, which adds about 320 wires per side if every
partition has its own, and brings the band to about 59% before straps. The
first global route of the top reads the band's overflow on M4 and M6. The
band also holds a few thousand repeaters, which count toward the top's
instances.

Clock trunk
~~~~~~~~~~~

lclk enters at the middle of the south edge (x = 713 um). The trunk is a
binary tree along the south strip with a buffer at every branch point, and its
branch points follow the partition centers.

.. list-table::
   :header-rows: 1

   * - level
     - offset from the level above (um)
     - x (um)
   * - root
     -
     - 713
   * - 1
     - 380
     - 333, 1,093
   * - 2
     - 152
     - 181, 485, 941, 1,245
   * - 3 (partition ``lclk`` pins)
     - 76
     - 105, 257, 409, 561, 865, 1,017, 1,169, 1,321

Every partition pin is therefore 380 + 152 + 76 = 608 um of wire from the
root, about 610 um, whether the partition is next to the center or at the end
of the strip. The trunk runs on M6 with vertical drops on M7, at the single
width of 0.032 um with double spacing. Double width (0.064 um) is not in the
layers' width table, which allows 0.032, 0.16, 0.288 um and wider. The center
and route table gates and the enable flip-flops are tapped at matched delay.
Each partition's own tree starts at its ``lclk`` pin. rxclk enters each
partition at its south edge beside the capture registers, and fclk enters the
center from the north edge.

Half-strip timing
~~~~~~~~~~~~~~~~~

Three kinds of register-to-register path span about half the strip: the enable
wire from the sequencer to the enable flip-flops, the route table lookup, and
the crossbar buses of the outer partitions. Of the 903 ps period, about 575 ps
remain for about 600 um of repeated wire at SS, after clock-to-output, setup,
30 ps of uncertainty, 5% OCV and 100 ps of skew. The wire must therefore reach
0.9 ps/um or better on M4 and M6. The first placed top measures it. If the
figure is worse, a register stage goes into the band for the route table path
and for ports 0, 1, 6 and 7, and the credit loop is recounted with it.

Power grid
~~~~~~~~~~

The static drop limit of 2% per rail is shared between the levels, because
their drops add. Each grid is sized from its own load and not from the block
average. A partition is estimated to draw about 56 mW in 13,300 um2 (about
4 W/mm2, and about 10 W/mm2 along its VC SRAMs), while the block averages
about 1.7 W/mm2. Each SRAM is assumed to draw 3 mW. The partition's figure is
replaced by its measured power once the top bench workload has run.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - share of the drop
   * - ``icp_port``
     - M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.544 um) at
       2.7 um, M5 straps across the macros, supply pins on the M6 straps
     - 0.5%
   * - ``taormina_icp``
     - M5, M6 and M7 straps at 2.7 um (M7 over the partitions too, joined to
       their M6 pins at every crossing), and an M8 and M9 mesh of 1.9 um
       straps at 6.25 um, fed at the bumps
     - 1.5%

The chip's bump map is not known yet. The top assumes one VDD and one VSS bump
every 50 um in each direction, each modeled as the M9 strap under a 16 um
pad, with the VSS array half a pitch from the VDD array in both directions.
The first VDD row is 25 um from the south edge, so the last one is 37 um from
the north edge, where the fabric FIFO memories and the center's logic draw
the most current. The top's grid pitch was set by that corner (run 6).

The drop is judged at SS (0.63 V), where each SRAM draws 4.8 mA. The top's
drop analysis takes a partition's current at the middle of each of its supply
pins, so that current reaches the top's grid through the few crossings next to
that point. With 19 M6 pin straps of a rail at 5.4 um, each took 5.4 mA and
the partitions' pins dropped 2.3% (run 10). The partition's M6 straps stand at
2.7 um, which gives 37 pins a rail, and are 0.544 um wide, the layer's widest,
so that the strap from the middle to the nearest crossing has little
resistance. The top's via arrays at the crossings over a partition keep their
cuts at the 80 nm pitch in both directions, 42 cuts each (run 12).

Deadlock freedom
----------------

Routes are dimension ordered. Software writes every hop list so that a flit
visits the dimensions in one fixed order, and no segment goes more than half
way round its ring. Between dimensions the order alone removes every cycle,
because a flit holding a link in one dimension waits only for the next link of
the same ring or for a link in a later dimension.

Inside one ring the order does not help. The ring closes on itself, and a flit
that waits for the next link holds a slot on the previous one, so the links of
a ring can wait on each other in a circle. The dateline rule in
*Taormina-ICP interface*, "Virtual channels", breaks that circle. DATELINE
marks one link in each ring direction. A flit starts every segment on the even
VC of its class and moves to the odd VC when it crosses the dateline link,
and it stays there for the rest of the segment. The even VC is never used on
the dateline link. The odd VC is used only from the dateline on, and a segment
never gets round to the dateline again. Neither VC's chain of dependencies
closes, so the ring cannot deadlock. The reserved slot of each VC keeps the
shared pool from making one VC wait for another.

Logical directions and spare ports
----------------------------------

Hop lists name logical directions (0 to 7), not physical ports. PORT_MAP
translates them in the allocator, so a route's segments stay as they are when
the switch patches a spare port in for a failed link. With physical port
numbers in the hop list, a straight run through a replaced link would split
into three segments, and some routes would need five. When you remap a link,
rewrite PORT_MAP and the DATELINE bit of the affected port, not the route
table.

Link start
----------

Both ends of a link restart their sequence numbers and credits together. A
port that leaves reset, or gets ``ctl_restart``, sends init flits. Its partner
takes an init flit without ``init_ack`` as a sign that the other end has
restarted, and enters link start as well. The two ends then exchange init
flits until each has seen the other's, and the link is up. Every flit that a
port discards on entering link start is counted in LOST. Flits that were
already acknowledged but still sat in the VC buffers of a chip that was reset
are lost on the link without trace, and software recovers them at the
transport level. The rules are in *Taormina-ICP interface*, "Link start".

Receive framing
---------------

Once locked, the receiver looks for a marker only at flit boundaries, and a
beat there is a marker when at least 3 of its 4 lanes are within 3 bit errors
of their marker. A header lane starts with the inverse of the marker's first
byte, so it can never be taken for a marker without at least 5 bit errors.
A single bit error therefore cannot move the flit boundary, and costs at most
one replay. After 4 consecutive bad flits (bad CRC or reserved type) the
receiver hunts again, and the transmitter sends a marker before every replay,
so it relocks on a replay's marker that comes after the hunt has started, and
otherwise on the next periodic marker.
The rules are in *Taormina-ICP interface*, "Alignment markers" and "Receive
framing".

Targets
-------

Timing targets hold at SS (0.63 V, 100 C) with OCV, and hold also at FF.
Measured values are kept in the run records.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - PHY receive and transmit
     - 360 ps external delay, to rxclk at the pin on receive and to lclk on
       transmit
     - sign-off timing of the top
   * - fabric interface
     - 475 ps external delay
     - sign-off timing of the top
   * - AHB-Lite interface
     - 520 ps external delay
     - sign-off timing of the top
   * - setup and hold in both modes
     - no violation, 30 ps setup and 8 ps hold uncertainty
     - sign-off timing of both levels, flat timing script across the
       hierarchy
   * - lclk insertion
     - 600 ps at most
     - clock report of the routed top
   * - lclk skew
     - 100 ps at most over every lclk register of the block
     - skew script on the routed top
   * - partition ``lclk`` pins
     - within 30 ps of each other
     - clock report of the routed top
   * - rxclk and fclk insertion
     - 350 ps at most
     - clock report of the routed top
   * - rxclk and fclk skew
     - 80 ps at most
     - skew script on the routed top
   * - SLVT cells
     - 28% of instances at most
     - SLVT count script on both levels
   * - standard-cell power, all ports drained and gated
     - 15% of full load at most (TT, workload activity)
     - power script with activity from the top bench runs ``test=workload``
       and ``test=sleep``, which idles in GATED and then in SLEEP
   * - static IR drop
     - 2% per rail (0.5% partition, 1.5% top), 3 mW per SRAM
     - sign-off IR check of both levels, IR analysis of the partition at its
       own load
   * - line rate
     - at least 990 data beats per 1,000 cycles on every link port
     - top bench ``test=workload`` (``link_beats_per_kcycle``)
   * - ack loop
     - 23 cycles at most, also during a replay
     - every top bench run, partition bench runs ``test=crc_one`` and
       ``test=crc_full``
   * - partition utilization
     - 53% at floorplan
     - floorplan check
   * - channels between partitions
     - 12 um at most
     - floorplan check
   * - routing layers
     - M6 in the partition, M7 at the top
     - sign-off routing check, floorplan check
