Taormina-ICP interface
======================

This document gives what you see at the ports of `taormina_icp` and of its
partition `icp_port`, and at every software register. It is written so that a
testbench can be built from it without reading the RTL. Where two requests can
meet on one address or resource, the outcome is stated, or the order is said to
be free.

Conventions
-----------

A beat is 192 bits. Bit 191 is sent first. A beat is split into four lanes of
48 bits, lane *k* being bits ``[48k+47:48k]``; each lane is one PHY lane. A
flit is 8 beats, beat 0 first. All cycle numbers below count the cycles of the
clock named for the interface, and "present in cycle *n*" means that the value
is on the port during cycle *n*. Every output listed here is driven from a
flip-flop, and every input is captured in a flip-flop, unless the table says
otherwise. Register bits that a table does not define read 0 and ignore
writes.

Flit format
-----------

Beat 0 is the header. Beats 1 to 7 are payload, except that bits ``[63:0]`` of
beat 7 hold the CRC-64.

.. list-table:: Header fields (beat 0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [2:0]
     - type
     - 0 idle, 1 data, 2 init; 3 to 7 are reserved and received as a bad flit
   * - [3]
     - init_ack
     - in an init flit, 1 once an init flit has arrived after the sender's quiet time
   * - [5:4]
     - vc
     - virtual channel of the flit on this link; bit 5 is the traffic class
   * - [6]
     - turn
     - 1 when the flit's next link starts a new segment (set where a segment
       ends)
   * - [7]
     - replay_req
     - replay request toggle of the sender's receiver
   * - [15:8]
     - seq
     - data: the flit's sequence number; idle: the next new sequence number
       that the sender will use; init: 0
   * - [23:16]
     - ack
     - cumulative acknowledgement: the last sequence number received in order
   * - [31:24], [39:32], [55:48], [63:56]
     - credit0 to credit3
     - running total, modulo 256, of VC slots of VC 0 to 3 freed by the sender's
       receiver since the last link start
   * - [47:40], [95:88], [143:136], [191:184]
     - mark
     - 8'h0F in each lane
   * - [75:64]
     - dest
     - destination node, read by the injection path only
   * - [87:76]
     - source
     - source node; carried, not read
   * - [127:96]
     - hop list
     - four segments, segment *s* in bits ``[96+8s+7:96+8s]``
   * - [135:128], [183:144]
     - user
     - carried, not read

Fields type, init_ack, replay_req, seq, ack and credit0 to credit3 are the link
control fields. The transmitter writes them on every transmission, after the
replay buffer, so a replayed flit carries the current acknowledgement and
credits. Fields vc, turn and hop list are written once, when the flit passes
the crossbar, and are stored with it for replay.

Hop list
~~~~~~~~

A segment is a logical output direction in bits ``[7:4]`` and a hop count in
bits ``[3:0]``. Directions 0 to 7 are the logical link directions. A segment
with a count of 0 is empty. A flit whose segment 0 is empty when it arrives,
or names a direction of 8 to 15, leaves on crossbar port 8, the fabric.

When a flit leaves on a link port, the transmitting partition decrements the
count of segment 0. If the count becomes 0, segments 1 to 3 move down to 0 to
2, segment 3 becomes 8'h00 and turn is set to 1; otherwise turn is set to 0.
A segment with count *c* therefore takes the flit over *c* links in its
direction.

Virtual channels
~~~~~~~~~~~~~~~~

The crossbar chooses the VC of a flit on its next link. With *v* the flit's VC
on the link it arrived on, *t* its turn bit and *d* the dateline bit of the
physical output port::

    vc_out[1] = v[1]
    vc_out[0] = d | (v[0] & ~t)

A flit therefore starts every segment on the even VC of its class and moves to
the odd one when it leaves on a dateline link. Injected flits take ``v[1]``
from bit 5 of their header and count as ``t = 1``.

CRC-64
~~~~~~

The CRC covers the 1,472 bits from beat 0 bit 191 to beat 7 bit 64, in that
order. The generator polynomial is 64'h42F0E1EBA9EA3693 (ECMA-182), the
register starts at all ones, each message bit is shifted in most significant
end first, and the result is written without a final inversion, bit 63 in
beat 7 bit 63.

Alignment markers
~~~~~~~~~~~~~~~~~

An alignment marker is a beat that is not part of a flit. Each lane carries its
own 48-bit marker, which starts with 8'hF0:

.. list-table::
   :header-rows: 1

   * - lane
     - marker
   * - 0
     - 48'hF0_C3_5A_96_E1_7B
   * - 1
     - 48'hF0_3C_A5_69_1E_84
   * - 2
     - 48'hF0_5A_C3_E1_96_B7
   * - 3
     - 48'hF0_A5_3C_1E_69_48

A lane matches its marker when at most 3 of its 48 bits differ. Because every
header lane starts with 8'h0F, a header lane can match only after 5 or more bit
errors. The transmitter sends a marker between two flits, never inside one:
after every ``am_interval`` flits (port register CONFIG, 255 after reset, so at
least one every 2,041 beats), before every init flit, and before the first
flit of every replay. The one exception is a flit whose header is already in
the transmitter when link start begins. It is sent as an init flit (see "Link
start") and may follow the flit before it with no marker between them. Its
header is on ``phy_tx_data`` 1 to 3 cycles after the cycle of
``ctl_link_init``, and there is at most one such flit for each link start.

Receive framing
~~~~~~~~~~~~~~~

After reset the receiver hunts. It waits until every lane has matched its
marker within a window of 4 beats, delays each lane so that the four markers
line up, and is then locked, with the next beat taken as a header. Lanes may
arrive up to 3 beats apart.

On link start the receiver hunts again, and it relocks on the marker that
begins the partner's link start.

While locked, the receiver checks only the beat at each flit boundary. If at
least 3 of its 4 lanes match, the beat is a marker and is dropped; otherwise it
is the header of the next flit. Payload beats are never taken as markers, so a
payload equal to a marker is delivered. After 4 consecutive bad flits (bad CRC
or reserved type) the receiver hunts again. It starts to hunt at most 16 cycles
after the last beat of the fourth bad flit is at ``phy_rx_data``, and a marker
before that is not used. It then relocks on the next marker, a replay's or the
periodic one. A single bit error therefore never moves the flit boundary, and
costs one replay at most.

Link protocol
-------------

Each link port runs a go-back-N protocol with its partner, with sequence
numbers modulo 256 and at most 32 flits unacknowledged.

Receiving
~~~~~~~~~

The receiver expects sequence number *E* and sends ``ack = E - 1``.

* A good data flit with ``seq = E`` is accepted and *E* advances.
* A good data flit with ``seq`` from ``E-32`` to ``E-1`` is a duplicate, sent
  again by a replay, of a flit that was already accepted. It is dropped and
  shows no loss.
* A bad flit, any other good data flit with ``seq != E``, or a good idle flit
  with ``seq != E`` shows that flits were lost. If the receiver is not already
  waiting for a replay, it inverts its replay_req toggle and starts waiting.
* While waiting, it inverts the toggle again every 256 cycles until a good data
  flit with ``seq = E`` is accepted or a good idle flit with ``seq = E``
  arrives, which shows that nothing is missing.
* While the link is up, every good idle or data header updates the
  acknowledgement and the credits of the transmitter on the same port. Init
  flits carry neither. An ack outside the window ``A`` to ``S-1`` is ignored.

Transmitting
~~~~~~~~~~~~

The transmitter keeps the last acknowledgement *A* and the next new sequence
number *S*. Flits ``A+1`` to ``S-1`` are held in the replay buffer, 32 at most.

* A good received header with a replay_req toggle different from the last one
  acted on starts a replay from ``A+1``. The flit being sent is finished first.
  A replay sends a marker and then every held flit in order. Requests that
  arrive before the replay's marker is sent start one replay. A new request
  during a replay starts it again from the new ``A+1`` after the current flit.
* A replay begins only once no flit can still arrive from the crossbar. The
  request lowers ``xb_tx_ready``, and the replay's marker waits until every
  flit that an earlier ``xb_tx_ready`` allowed has arrived on ``xb_tx`` and
  has been sent. A flit that arrives on ``xb_tx`` is therefore always sent
  ahead of a replay that begins after it, and never waits behind one.
* While a replay runs, and while 32 flits are held, no new flit is taken from
  the crossbar.
* When no data flit is waiting, an idle flit is sent, so that every flit slot
  carries acknowledgements and credits.

Link start
~~~~~~~~~~

A port is in one of two link states, start and up. It enters start after
``lrst_n``, after ``ctl_restart``, and when, while up, it receives a good init
flit with ``init_ack = 0``, which means that its partner has restarted.

For 256 cycles after entering start, the port ignores every flit that it
receives. An init flit with ``init_ack = 1`` that the partner sent before it
saw this restart may still be on the link, and would otherwise bring the link
up without the partner restarting. The quiet time covers a round trip of up
to about ``L = 100`` cycles. After it, the port acts on init flits only, and
discards idle and data flits with their acks and credits until an init flit
has arrived.

On entering start, the port sets ``S = 0``, ``A = 255``, ``E = 0``, its
replay toggles and credit totals to 0, discards the flits in its replay buffer
and VC buffers (a flit already being sent to the crossbar is finished first),
counts the discarded flits in LOST (an upper bound, since a flit already on
the link can still be delivered), pulses ``ctl_link_init`` and
``ctl_event``, and sends only init flits, with ``init_ack`` set once an init
flit has arrived after the quiet time. It moves to up when it receives a good
init flit with ``init_ack = 1``, or a good idle or data flit after it has
received an init flit. Init flits that arrive while up with ``init_ack = 1``
are ignored. A flit whose header has not left the transmitter when link start
begins is sent as an init flit. The data flit that moves a port to up arrives
while it is still in start, so it is not accepted and comes again by replay.

Because a VC slot at the partner is freed no earlier than its flit is
acknowledged, credits keep at most 16 flits unacknowledged in normal
operation. The limit of 32 held flits is reached only when acknowledgements
are lost while credits are not used.

Flits that had been acknowledged but were still in a VC buffer of a chip that
was reset are lost without a trace on the link. Software recovers them at the
transport level.

Credits
~~~~~~~

Each output port has 16 VC slots at its link partner: one reserved for each VC
and a pool of 12. The allocator keeps, for each output port, the number of
flits held at the partner for each VC (*n0* to *n3*) and the free pool count.
A grant of a flit on VC *v* takes the reserved slot if ``n_v = 0`` and a pool
slot otherwise, and increments ``n_v``. A credit returned for VC *v* decrements
``n_v`` and gives a pool slot back if ``n_v`` was 2 or more. A grant and a
credit return on the same counter in one cycle both take effect.

A link start of the output port clears its counters (see CREDIT_o). When the
partition pulses ``ctl_link_init`` in cycle *c*, the counters of that output
are cleared at the end of cycles *c+1* and *c+2*, and a grant or credit
return in those two cycles is not counted. The allocator can still
grant a flit on that output in cycle *c+2*, on the ``xb_tx_ready`` of cycle
*c*, and the partition discards that flit.

The credit loop takes about ``49 + 2L`` cycles for a one-way link latency of
*L* cycles. Traffic spread over several VCs of an output keeps full rate up to
about ``L = 35`` (128 cycles of pooled slots), and a flow held to one VC, which
can hold 13 slots, up to about ``L = 27``. Replay works while the round trip
stays below the receiver's 256-cycle re-request interval, about ``L = 100``.

Ack loop
~~~~~~~~

From the last beat of a flit at ``phy_rx_data`` to the first beat of a header
that carries its acknowledgement at ``phy_tx_data``, at most 23 lclk cycles
pass, also while a replay runs.

Partition icp_port
------------------

.. list-table:: icp_port ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - lclk
     - in
     - 1
     -
     - link clock, from the regional gate of this partition
   * - lrst_n
     - in
     - 1
     - async
     - link clock reset, active low
   * - rxclk
     - in
     - 1
     -
     - recovered clock of this port's PHY
   * - rx_rst_n
     - in
     - 1
     - async
     - recovered clock reset, active low
   * - phy_rx_data
     - in
     - 192
     - rxclk
     - four received lanes
   * - phy_tx_data
     - out
     - 192
     - lclk
     - four transmitted lanes
   * - xb_rx_req
     - out
     - 4
     - lclk
     - bit *v*: VC *v* has a flit ready for the crossbar
   * - xb_rx_req_port
     - out
     - 16
     - lclk
     - bits ``[4v+3:4v]``: direction in segment 0 of the head flit of VC *v*,
       or 8 when that segment is empty; 8 to 15 lead to the fabric
   * - xb_rx_req_turn
     - out
     - 4
     - lclk
     - bit *v*: turn bit of the head flit of VC *v*
   * - xb_rx_grant
     - in
     - 1
     - lclk
     - the head flit of VC ``xb_rx_grant_vc`` is granted
   * - xb_rx_grant_vc
     - in
     - 2
     - lclk
     - the granted VC
   * - xb_rx_valid
     - out
     - 1
     - lclk
     - a beat of a granted flit is on xb_rx_data
   * - xb_rx_data
     - out
     - 192
     - lclk
     - beat of a granted flit
   * - xb_rx_credit_valid
     - out
     - 1
     - lclk
     - a good header has returned credits for this port's output
   * - xb_rx_credit
     - out
     - 20
     - lclk
     - bits ``[5v+4:5v]``: credits returned for VC *v*
   * - xb_tx_valid
     - in
     - 1
     - lclk
     - a beat from the crossbar is on xb_tx_data
   * - xb_tx_sof
     - in
     - 1
     - lclk
     - the beat is beat 0 of a flit
   * - xb_tx_vc
     - in
     - 2
     - lclk
     - VC of the flit on the outgoing link, valid with xb_tx_sof
   * - xb_tx_data
     - in
     - 192
     - lclk
     - beat from the crossbar
   * - xb_tx_ready
     - out
     - 1
     - lclk
     - the partition can take a flit starting 8 cycles later
   * - csr_req
     - in
     - 1
     - lclk
     - register access request, one cycle
   * - csr_we
     - in
     - 1
     - lclk
     - 1 for a write
   * - csr_addr
     - in
     - 6
     - lclk
     - word address of a port register
   * - csr_wdata
     - in
     - 32
     - lclk
     - write data
   * - csr_ack
     - out
     - 1
     - lclk
     - access done, one cycle
   * - csr_rdata
     - out
     - 32
     - lclk
     - read data, valid with csr_ack
   * - ctl_restart
     - in
     - 1
     - lclk
     - one cycle: enter link start
   * - ctl_rx_stop
     - in
     - 1
     - lclk
     - level: stop the recovered clock inside the partition
   * - ctl_idle
     - out
     - 1
     - lclk
     - VC buffers and replay buffer empty, no flit in the crossbar paths
   * - ctl_link_up
     - out
     - 1
     - lclk
     - link state is up
   * - ctl_link_init
     - out
     - 1
     - lclk
     - one cycle on entering link start; after ``lrst_n`` it is 1 until the
       cycle after the partition's synchronized reset releases
   * - ctl_traffic
     - out
     - 1
     - lclk
     - one cycle for each data flit accepted and each data flit sent, replays
       included
   * - ctl_event
     - out
     - 1
     - lclk
     - one cycle on a link start and when LOST or CRC_ERRORS changes
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - scan_in
     - in
     - 4
     -
     - chains 0 to 2 on lclk, chain 3 on rxclk
   * - scan_out
     - out
     - 4
     -
     - chain outputs

The receive crossing FIFO depth is the parameter ``RX_FIFO_DEPTH`` of
``icp_port``, 6 to 8, whose default is the depth built.

Crossbar timing
~~~~~~~~~~~~~~~

The partition holds ``xb_rx_req[v]``, with its port and turn, while VC *v* has
a whole, CRC-checked flit at its head. When ``xb_rx_grant`` is present in
cycle *t*, the partition drives the 8 beats of the head flit of the granted VC
on ``xb_rx_data`` with ``xb_rx_valid = 1`` in cycles *t+4* to *t+11*, without
a gap, and updates ``xb_rx_req`` for that VC by cycle *t+4*. The crossbar never
grants an input twice within 8 cycles, and never grants a VC whose request was
low 4 cycles before the grant. A grant that arrives up to 4 cycles after link
start dropped the requests is still served with the flit that was at the head,
and the VC buffers are discarded after it.

A beat present on ``xb_rx_data`` of input *i* in cycle *c* is present on
``xb_tx_data`` of its output in cycle *c+2*, with ``xb_tx_sof`` on beat 0.
A flit starts on ``xb_tx`` in cycle *n* only if ``xb_tx_ready`` was 1 in cycle
*n-8*, and starts on one output are at least 8 cycles apart. The partition
lowers ``xb_tx_ready`` to leave a cycle for a marker, during a replay, during
link start and while 32 flits are held. Flits that arrive after link start has
begun are discarded and counted in LOST.

Two inputs that ask for one output in one cycle are served in round-robin
order over inputs 0 to 8. A VC of an input asks while it holds
``xb_rx_req`` and has a credit for its output VC, and its output is free and
not held off. After a grant of VC *u*, the input's next grant goes to the
first VC that asks in the order *u+1*, *u+2*, *u+3*, *u*. An offer that is
lost to another input, or to ``xb_tx_ready`` at 0, keeps the VC its turn. A
grant needs ``xb_tx_ready`` and a credit for the output VC.

An output is held off once its ``xb_tx_ready`` has been 0 for 15 cycles in a
row, cycles *c-14* to *c*. A VC of a held-off output does not ask, so a grant
from cycle *c+7* on can go to the next VC of its input, and it asks again for
grants from 7 cycles after ``xb_tx_ready`` is 1 again. A VC whose output stays
not ready, during a replay, a link start or while 32 flits are held, therefore
keeps the other VCs of its input waiting for 20 cycles at most. A marker or
the flits ahead in the partition keep ``xb_tx_ready`` at 0 for fewer than 15
cycles, so they never hold off an output.

``ctl_idle`` is registered, and it follows the crossbar paths with a fixed
lag. After a beat on ``xb_rx_data`` in cycle *c*, ``ctl_idle`` is 0 in cycles
*c* and *c+1*, and it can rise in cycle *c+2* at the earliest. After a beat on
``xb_tx_data`` in cycle *c*, it is 0 in cycle *c+2*. A flit that arrives on
``xb_tx`` at an idle partition can still find ``ctl_idle`` at 1 in cycles *c*
and *c+1*.

Register bus
~~~~~~~~~~~~

The top holds at most one access outstanding, and sends none in the first 4
cycles after ``lrst_n`` is released. A request is present for one
cycle; the partition answers with ``csr_ack`` for one cycle, 1 to 8 cycles
later. A write takes effect in the cycle of its ``csr_ack``.

.. list-table:: Port registers (word address on csr_addr)
   :header-rows: 1

   * - word
     - name
     - access
     - contents
   * - 0
     - STATUS
     - RO
     - [0] locked, [1] link up, [2] idle, [3] replay running, [4] waiting for
       a replay, [5] hunting
   * - 1
     - CONFIG
     - RW
     - [7:0] am_interval, flits between markers, 1 to 255 (0 reads as 1);
       reset 255
   * - 2
     - CRC_ERRORS
     - RO
     - flits received with a bad CRC or a reserved type, modulo 2^32; flits
       in link start count too, and a flit cut by a re-hunt or a link start
       may count or not
   * - 3
     - REPLAYS
     - RO
     - replays started, modulo 2^32
   * - 4
     - LOST
     - RO
     - flits discarded at link start, modulo 2^32
   * - 5
     - SEQ
     - RO
     - [7:0] S, [15:8] A, [23:16] E
   * - 6
     - CREDIT_TOTALS
     - RO
     - credit0 to credit3 as sent, bytes 0 to 3
   * - 7
     - RX_FLITS
     - RO
     - data flits accepted, modulo 2^32
   * - 8
     - TX_FLITS
     - RO
     - data flits taken from the crossbar, modulo 2^32

Other word addresses read 0 and ignore writes.

Top taormina_icp
----------------

.. list-table:: taormina_icp ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - lclk
     - in
     - 1
     -
     - link clock, 0.9033 ns
   * - lrst_n
     - in
     - 1
     - async
     - link clock reset, active low
   * - fclk
     - in
     - 1
     -
     - fabric clock, 0.9523 ns
   * - frst_n
     - in
     - 1
     - async
     - fabric clock reset, active low; also HRESETn
   * - phyN_rxclk
     - in
     - 1
     -
     - recovered clock of port N (N = 0 to 7)
   * - phyN_rx_rst_n
     - in
     - 1
     - async
     - recovered clock reset of port N
   * - phyN_rx_data
     - in
     - 192
     - phyN_rxclk
     - received lanes of port N
   * - phyN_tx_data
     - out
     - 192
     - lclk
     - transmitted lanes of port N
   * - fab_in_valid, fab_in_ready, fab_in_data[191:0]
     - in, out, in
     - 194
     - fclk
     - flits from the fabric, 8 beats each, beat 0 first
   * - fab_out_valid, fab_out_ready, fab_out_data[191:0]
     - out, in, out
     - 194
     - fclk
     - flits to the fabric
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0],
       ahb_hwdata[31:0], ahb_hready
     - in
     -
     - fclk
     - AHB-Lite subordinate inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - fclk
     - AHB-Lite subordinate outputs
   * - ahb_irq
     - out
     - 1
     - fclk
     - interrupt, active high, level
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 35
     -
     - chains ``4N`` to ``4N+3`` pass through partition N in its chain order;
       32 and 33 are the top's lclk chains, 34 its fclk chain

Fabric interface
~~~~~~~~~~~~~~~~

A beat moves when valid and ready are both 1 at a rising edge of fclk. Flits
are whole: 8 beats, beat 0 first, with no marker between beats. Valid, once
high, stays high until the beat moves, and its data does not change. The
injection path reads dest and bit 5 of beat 0 of each flit; link control
fields and the hop list of an injected flit are ignored and rewritten. An
ejected flit is delivered as received, its hop list included.

The injection lookup reads the route table entry ``dest``. A single-bit error
in the entry is corrected and counted. A double-bit error drops the flit,
counts it, and sets IRQ_STATUS bit 0.

AHB-Lite registers
~~~~~~~~~~~~~~~~~~

Only 32-bit accesses (``hsize = 2``) to word-aligned addresses are supported;
any other access, an access to an unmapped address, and an access to a region
whose clock gate is closed or closing get a two-cycle ERROR response. Every
access crosses to lclk and back, so the subordinate inserts wait states.

.. list-table:: Address map
   :header-rows: 1

   * - address
     - region
     - contents
   * - 16'h0000 to 16'h00FF
     - control (never gated)
     - control registers, below
   * - 16'h1000 + 16'h100 N + 4w
     - partition N
     - port register *w* of ``u_portN``
   * - 16'h4000 + 4e
     - route table west (e < 2048), east (e >= 2048)
     - route table entry *e*: hop list [31:0]

.. list-table:: Control registers
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 16'h0000
     - ID
     - RO
     - 32'h5449_4301
   * - 16'h0004
     - COMMAND
     - WO
     - write 1 to run one step: [0] STOP, [1] GATE, [2] SLEEP, [3] WAKE,
       [4] RESTART; several bits in one write are refused with ERROR
   * - 16'h0008
     - STATE
     - RO
     - [2:0] sequencer state: 0 RUN, 1 STOPPING, 2 STOPPED, 3 GATING, 4 GATED,
       5 SLEEP, 6 RESTARTING
   * - 16'h000C
     - STATUS
     - RO
     - [7:0] ports idle, [15:8] links up, [16] crossbar and fabric paths
       empty, [17] a flit through the crossbar, or a data flit sent or
       accepted on a port, since the last read of STATUS (cleared by the read)
   * - 16'h0010
     - IRQ_STATUS
     - RW1C
     - [0] route table double-bit error, [1] a port entered link start,
       [2] route table single-bit error corrected; it reads 2 after
       ``lrst_n``, because every port enters link start
   * - 16'h0014
     - IRQ_ENABLE
     - RW
     - same bits; ``ahb_irq`` is the OR of enabled status bits
   * - 16'h0018
     - ECC_COUNT
     - RO
     - [15:0] injection lookups that corrected a single-bit error, [31:16]
       dropped flits, each modulo 2^16
   * - 16'h001C
     - PORT_MAP
     - RW
     - bits ``[4L+3:4L]``: physical port of logical direction L; reset
       32'h7654_3210
   * - 16'h0020
     - DATELINE
     - RW
     - [7:0] dateline bit of each physical port
   * - 16'h0024
     - RT_DIAG
     - RW
     - [0] raw write: route table writes store [14:8] as check bits in place
       of the computed ones; [14:8] check bits
   * - 16'h0040 + 4o
     - CREDIT_o
     - RW
     - output port o (0 to 7): [3:0] n0, [7:4] n1, [11:8] n2, [15:12] n3,
       [19:16] free pool count; reset and link start give 0, 0, 0, 0, 12

Other addresses of the control region read 0 and ignore writes. Writes to RO
registers are ignored, COMMAND reads 0, and a COMMAND write with no bit of
[4:0] set does nothing. Each gets OKAY.

A write to CREDIT_o in the same cycle as a grant or credit return on that
output takes effect and the grant or return is lost, so software writes credit
counters only while the sequencer is GATED or SLEEP. Write only consistent
values: each ``n_v`` at most 13, and a pool count of 12 less the pool slots
that the counts hold (``n_v - 1`` for each ``n_v`` of 1 or more). The link
start that RESTART begins sets every CREDIT_o to 0, 0, 0, 0, 12, which is the
credit reload of a restart.

Each route table entry is stored as 39 bits, ``{check[6:0], hops[31:0]}``.
The code is an extended Hamming code. Hamming positions 1 to 38 that are not
powers of two hold hop list bits 0 to 31 in ascending order. Check bit *k*
(*k* = 0 to 5) is the XOR of the hop list bits whose position has bit *k* set,
and check bit 6 is the XOR of all 32 hop list bits and check bits 0 to 5. A
syndrome with odd overall parity and a position of 0 (check bit 6) to 38 is a
single-bit error, which is corrected. A nonzero syndrome with even overall
parity, or an odd one above 38, is a double-bit error.

A route table read returns the hop list after single-bit correction. Reads
change neither ECC_COUNT nor IRQ_STATUS; only injection lookups count.

A command that does not fit the sequencer's state is ignored with an OKAY
response. Port register writes are not posted: the AHB-Lite transfer ends when
the partition has answered. A PORT_MAP that maps two logical directions onto
one physical port is allowed, and both then leave on that port. A PORT_MAP
nibble of 8 to 15 sends the flits of that logical direction to the fabric.

A route table write and an injection lookup of the same entry in one cycle:
the lookup waits one cycle and reads the new entry.

Drain, reload and restart
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer accepts one command at a time and ignores a command that does
not fit its state.

#. STOP (from RUN) stops injection after the flit in progress. The ports keep
   running and acknowledging. State STOPPED follows once the injection path
   is empty. Software polls STATUS on every chip until every port is idle and
   no chip has seen traffic since its previous poll.
#. GATE (from STOPPED) refuses new accesses to the partitions with ERROR, waits
   for any outstanding port access, stops the recovered clocks
   (``ctl_rx_stop``), and closes the eight partition gates on one lclk edge
   (state GATED). The control, center and route table regions keep running,
   so software can reload the route table, PORT_MAP, DATELINE and CREDIT_o.
#. SLEEP (from GATED) refuses new accesses to the route table with ERROR,
   waits for an outstanding one, and closes the center and route table gates
   too (state SLEEP). WAKE opens them and returns to GATED.
#. RESTART (from GATED) opens the eight gates on one edge, restarts the
   recovered clocks, pulses ``ctl_restart`` to every partition and resumes
   injection (state RUN).

While the partition gates are closed, ``phyN_tx_data`` holds its last value.
The partner, which is drained too, counts CRC errors until the restart.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in each domain that uses it. The read sides of the fabric FIFOs
and both sides of the AHB-Lite crossing take it through two more stages, so
that each of their register groups enters reset on one clock edge. The write
side of each fabric FIFO is released only after its read side's synchronizer
has released, and the read side turns ready a cycle after it sees the write
side out of reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what happens
   * - phyN_rx_rst_n
     - Port N's receive capture, deskew and receive FIFO reset; both FIFO
       pointers clear and the lclk side sees the FIFO empty until both sides
       are out of reset. A partial flit is discarded. The receiver hunts, and
       the link recovers lost flits by replay.
   * - lrst_n
     - Every lclk register resets: crossbar, allocator, credits, VC and replay
       buffers, link state (link start), sequencer (RUN), control registers.
       The receive FIFOs, the fabric FIFOs and the AHB-Lite crossing reset as
       units, so their fclk and rxclk sides are not ready too. The route table
       keeps its entries.
   * - frst_n
     - The AHB-Lite subordinate and the fclk sides of the fabric FIFOs reset.
       Both fabric FIFOs reset as units: flits in them are lost, and the
       injection path discards a partial flit. A flit that crossbar input 8
       has requested but not yet been granted when the reset reaches lclk is
       lost with the FIFO. A flit already granted is sent whole.

While ``lrst_n`` alone is asserted, ``fab_out_valid`` falls within the bound
below, and a flit that was cut is finished from the egress FIFO after the
reset. HRESETn abandons a transfer in progress, and ``hreadyout`` is 1 while
HRESETn is asserted, from the bound below on. An address phase at the first
two rising fclk edges after HRESETn is asserted is ignored, because a manager
with a synchronous reset can still drive one there. A transfer that waits in
its data phase when ``lrst_n`` is asserted is sent again after the release and
answered then. A beat taken on ``fab_in`` at the first or second rising fclk
edge after ``frst_n`` or ``lrst_n`` is asserted is dropped with its flit.

A reset must stay asserted for at least 4 cycles of every clock of the
domains that it resets, including the other sides of their crossings. The
center clock is the exception in SLEEP, where it is stopped. ``frst_n`` may be
asserted and released in SLEEP, and both fabric FIFOs then finish their reset
when WAKE starts the center clock again. Until then ``fab_in_ready`` and
``fab_out_valid`` stay 0.

While a side is in reset, or the other side of its crossing is, the fabric
interface is not ready: ``fab_in_ready`` and ``fab_out_valid`` are 0. A
transfer may be offered in the first cycle after a reset ends, and is taken
once the interface is ready. The AHB-Lite subordinate takes an address phase at
every rising fclk edge after HRESETn is released, the first one included, and
while the lclk side of the crossing is in reset. The transfer then waits in its
data phase (``hreadyout`` 0) until the crossing is out of reset and the access
is answered.

Reset timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives, for each reset alone, how many rising fclk edges after the
assertion a port is not ready at the latest, and how many rising fclk edges
after the release it is ready again at the latest. Each bound allows one
cycle for a synchronizer stage that resolves late and one for a register that
the reset reaches one cycle after the rest of its group where that is
harmless.

.. list-table::
   :header-rows: 1

   * - port
     - reset alone
     - not ready after
     - ready again after the release
   * - ``fab_in_ready``
     - ``lrst_n``
     - 2 edges
     - 12 edges
   * - ``fab_in_ready``
     - ``frst_n``
     - 2 edges
     - 12 edges, counted from no earlier than 16 lclk cycles after the
       assertion, because the injection path first finishes a flit that it was
       reading
   * - ``fab_out_valid``
     - ``lrst_n``
     - 4 edges
     - 8 edges, for a flit that the reset cut
   * - ``fab_out_valid``
     - ``frst_n``
     - 2 edges
     - once a flit that the block received after the reset is whole in the
       egress FIFO
   * - ``hreadyout``
     - ``frst_n``
     - 1 after 2 edges (4 at power-up), until a transfer is offered after
       the release
     - 20 fclk cycles for the end of a control register read offered in the
       first cycle after the release
   * - ``hreadyout``
     - ``lrst_n``
     - a transfer in its data phase waits until the lclk side is out of reset
     - 20 fclk cycles for the end of a control register read offered in the
       first cycle after the release

Beats that ``fab_out`` offers after ``lrst_n`` is asserted and before it falls
belong to the flit being sent and are correct. The partition's ports keep
their timing.

In zero-delay simulation of the RTL (top bench ``test=reset_link``,
``test=reset_fabric_phases`` and ``test=reset_split_fault``, ``make
bench-runs``) ``fab_in_ready`` is 0 after 1 edge, and after 2 where the run
delays the reset at the fabric input's registers. ``fab_out_valid`` is 0 after
3 edges after ``lrst_n`` and after 1 after ``frst_n``. ``fab_in_ready`` is 1
again 9 edges after ``lrst_n`` is released and at most 11 after ``frst_n``, a
cut flit resumes 7 edges after ``lrst_n``, and a read of ID offered in the
first cycle after the release ends after 14 fclk cycles for ``lrst_n`` and 15
for ``frst_n``. After an ``lrst_n`` of the minimum length (top bench
``test=reset_first_access``) ``fab_in_ready`` is 1 again after at most 10
edges. With ``frst_n``, ``lrst_n`` or both held for 9 fclk cycles and released
at 8 phases of fclk (top bench ``test=reset_ahb_first_cycle``), ``hreadyout``
stays 1 through the reset, and a write of PORT_MAP or a read of ID offered in
the first cycle after the release, with ``hready`` 1, is taken and ends after
12 or 13 wait states (14 or 15 fclk cycles).
