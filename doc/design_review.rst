Taormina-ICP design review
==========================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Each row below is a fault
that was shown with such a case, together with the change made to the design
and the bench run or flow run that covers it. Rows 1 to 14 come from the first
review and rows 15 to 20 from a second review of the plan. Row 21 records a
limit that is not a fault. Rows 22 to 25 come from a review of the change that
put the partition's supply pins on M7 straps (run 11), which read the plan,
the change, both grids and that run's record. Rows 26 to 34 come from a review
of the reset ECO (the patches in ``eco/``), which worked reset cases through
the patched RTL cycle by cycle on lclk, fclk, the center clock and each rxclk,
and added a run for each case that the benches did not cover. Row 35 is the
case that the fix of rows 30 and 31 adds. Faults and gaps
found later, by the benches, the layout runs or by reading the RTL, are listed
after the table.

Bench runs are named by level and test (``icp_port`` bench or top bench, and
``test=NAME``). A row stays open until its run has passed, and then gives the commit
of the passing run.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 22 6

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A permutation with every flow on one VC. Four fixed slots per VC last
       32 cycles against a credit loop of about 49 + 2L, so one VC reaches at
       most 650 beats per 1,000 cycles even with no link latency.
     - high
     - The 16 slots are pooled, one reserved per VC and 12 shared. Full rate
       is stated up to a link latency of about 35 cycles.
     - top bench ``test=workload``
     - passed at 8ca479a, 997.5 beats per 1,000 cycles
   * - 2
     - A flit injected toward a node 10 or more hops away. A hop list of
       4-bit port numbers holds 7 hops and reaches at most 575 of 4,096
       nodes.
     - high
     - Four segments of direction and hop count, with ejection when the list
       is empty.
     - top bench ``test=routes``
     - passed at 8ca479a
   * - 3
     - One CRC error with traffic both ways. Headers kept in the replay buffer
       carry stale acks and credits, so a flit received as a 32-flit replay
       starts is acknowledged about 266 cycles later, against 23.
     - high
     - Link control fields are written after the replay buffer on every
       transmission, and credits are running totals per VC.
     - ``icp_port`` bench ``test=crc_one`` and ``test=crc_full``, top bench
       ``test=crc``
     - passed at 8ca479a; credits hold at most 16 flits unacknowledged, so the 32-flit case is reached only with acks withheld
   * - 4
     - An output busy for longer than one marker interval, or a replay
       request while the next flit is already granted. The transmitter could
       not hold the crossbar stream, so beats pile up or collide with the
       replay read.
     - high
     - ``xb_tx_ready`` from each output partition to the allocator. The next
       flit waits one cycle for a marker and for the whole replay, and a flit
       already granted is finished first.
     - top bench ``test=busy_output``, ``icp_port`` bench ``test=busy``
     - passed at 8ca479a
   * - 5
     - Drain with every regional gate closed. The sequencer, the credit
       counters and the lclk side of AHB-Lite sat behind the center gate, so
       the first reload write hangs HREADYOUT until ``lrst_n``.
     - high
     - An ungated control region. The partition gates close and open
       together, the center and route table stay open for the reload, and a
       closed region answers with ERROR.
     - top bench ``test=drain_reload`` and ``test=sleep``
     - passed at 8ca479a
   * - 6
     - ``frst_n`` alone with both ingress FIFO pointers at 37. The write
       pointer returns to 0, the reader sees 91 entries, and stale or
       misframed flits are injected with a good CRC. The receive FIFOs and the
       AHB-Lite handshake have the same fault.
     - high
     - Each crossing resets as a unit, both interfaces stay not ready until
       both sides are out of reset, and a partial flit is discarded.
     - ``icp_port`` bench ``test=reset_rx`` and ``test=reset_link``, top bench
       ``test=reset_rx``, ``test=reset_link``, ``test=reset_fabric`` and
       ``test=reset_fabric_phases``
     - passed at 8ca479a; ``test=reset_fabric_phases`` passed at 0b6c74a
   * - 7
     - Enable flip-flops clocked at the gates' insertion delay are lclk
       registers about 200 ps ahead of the leaves, so the 100 ps skew target
       fails by construction.
     - high
     - The enable flip-flops stand beside their gates on an ungated tap
       within the skew window. The half-strip wire is a full-cycle path from
       the sequencer's register.
     - skew script and clock report on the routed top, sign-off gating checks
     - passed in run 3 (lclk skew 66.4 ps at SS over every lclk register) and in run 9 (52.4 ps at SS, 50.6 ps at FF); missed in run 8 (162.6 ps), where the tree below the west route table gate began with three buffers in a row
   * - 8
     - A receive FIFO of 4 or 5 entries with rxclk 400 ppm fast and a slow
       synchronizer phase. The writer cannot stall and about 6 entries are in
       use.
     - medium
     - The least depth is 6, so ``RX_FIFO_DEPTH`` is 6 to 8. The pointers
       are Johnson counters of twice the depth, which change one bit per step
       at every depth.
     - ``icp_port`` bench ``test=ppm_fast`` and ``test=ppm_slow`` at depths 6,
       7 and 8 (``make bench-depths``)
     - passed at depth 6 at 8ca479a, and at depths 6, 7 and 8 at 0b6c74a
   * - 9
     - A depth of 6 with plain binary-to-Gray pointers changes three bits at
       the wrap, so the reader can decode a wrong count and lose the flit
       boundary.
     - medium
     - A cyclic Gray code that changes one bit per step at every depth.
     - FIFO assertion in ``icp_port`` bench ``test=ppm_fast`` and
       ``test=ppm_slow`` at depths 6, 7 and 8 (``make bench-depths``)
     - passed at depth 6 at 8ca479a, and at depths 6, 7 and 8 at 0b6c74a
   * - 10
     - One test clock on every clock port in shift makes every crossing a
       same-clock hold path with 150 to 300 ps of skew at FF, and hold repair
       would load the functional crossings with delay cells.
     - medium
     - Each clock keeps its own name at 10 ns in shift, asynchronous to the
       others, and every chain lies in one domain.
     - sign-off shift-mode timing at FF
     - passed for the partition in run 5 and for the top in run 8 (shift mode at FF)
   * - 11
     - A trunk at double width (0.064 um) on M6 and M7, which is not in the
       layers' width table.
     - medium
     - Single width with double spacing, or a width from the table.
     - routed top, sign-off DRC
     - passed in run 8: trunk routed with no router marker, and the top's sign-off DRC passes
   * - 12
     - A band of 67 um gave 2,441 tracks on M4 and M6 for about 1,900 wires at
       the center edge, about 78% before power straps.
     - medium
     - The band grows to about 100 um (3,645 tracks), the partitions become
       about 140 by 95 um and the strip stays about 7:1.
     - routed top, global route overflow on M4 and M6 in the band
     - passed in run 8: 207 gcell edges one track over their adjusted capacity, all with free tracks, with the top's denser M6 grid
   * - 13
     - The half-strip budget left out clock-to-output, setup, OCV and skew.
       About 575 ps remain for about 600 um of wire.
     - medium
     - The first placed top measures repeated wire. Above 0.9 ps/um a
       register stage goes into the band for the route table path and ports
       0, 1, 6 and 7, and the credit loop is recounted.
     - placed top at SS with OCV, gating checks and the ``xb_*`` and route
       table paths of ``u_port0`` and ``u_port7``
     - decided in run 1: a band stage on the route table path only
   * - 14
     - The grid was sized at the block average of about 2 W/mm2, while a
       partition draws about 4 W/mm2 and about 10 W/mm2 along its VC SRAMs.
     - medium
     - Each grid is sized from its own load, and the 0.5% and 1.5% split is
       checked once both levels are analysed.
     - IR analysis of the partition at its own load, sign-off IR check of
       both levels
     - partition passed in runs 5 and 10 (0.43%). Top missed in run 10: 2.29% on VDD and 2.45% on VSS at the partitions' pins once sign-off counted each partition at the 72 mW of its own run; the top's own cells read 1.28%, as in run 9, whose sign-off had counted no partition power. Run 8 had read 1.59% on VDD at the fabric FIFO memories, before their M5 straps were widened and doubled. Run 11 put the partition's pins on M7 straps, which the plan's split of layers does not allow (row 22). Run 12 (commit 1cabc53), at SS: the partition 0.430% on VDD and 0.397% on VSS, the top 1.37% and 1.48% at the partitions and 1.58% on VDD at the fabric FIFO memories (row 35). Passed in run 13 (commit 85d3ffe), at SS: the partition 0.430% and 0.397%, the top 1.37% on VDD and 1.48% on VSS, both at partition pins, and 1.30% at the fabric FIFO memories
   * - 15
     - Traffic round a torus ring with no rule that changes VC. The ring's
       buffers wait on each other in a circle and deadlock.
     - high
     - Dimension-ordered routes and the dateline rule (*Taormina-ICP
       interface*, "Virtual channels", DATELINE register).
     - top bench ``test=routes``, VC of every flit checked against the rule
     - passed at 8ca479a
   * - 16
     - A bit error in a marker beat shifts the flit boundary, and the link
       never recovers.
     - high
     - Markers are accepted only at flit boundaries, with 3 of 4 lanes within
       3 bit errors. Headers cannot match, and the receiver hunts again after
       4 bad flits in a row, with a marker before every replay
       (*Taormina-ICP interface*, "Alignment markers" and "Receive
       framing").
     - ``icp_port`` bench ``test=marker_errors``, top bench ``test=crc``
     - passed at 8ca479a
   * - 17
     - The drain stops the ports while a neighbour chip is still sending, so
       the neighbour's flits are never acknowledged.
     - high
     - STOP leaves the ports running and acknowledging. Software issues GATE
       only when every chip is idle with no traffic since its previous poll
       (STATUS bit 17).
     - top bench ``test=drain_reload``
     - passed at 8ca479a
   * - 18
     - A route through a spare port, which with physical port numbers can
       need five segments.
     - high
     - Hop lists hold logical directions, and the allocator applies PORT_MAP.
     - top bench ``test=routes`` with a spare port mapped in
     - passed at 8ca479a
   * - 19
     - A reset of lclk alone. The two ends of the link disagree on sequence
       numbers and the replay never ends.
     - high
     - The link start exchange of init and init_ack flits. Unacknowledged
       flits are discarded and counted in LOST. Acknowledged flits still in a
       reset chip's VC buffers are lost and recovered by software.
     - ``icp_port`` bench ``test=reset_link``, top bench ``test=reset_link``
     - passed at 8ca479a
   * - 20
     - A register access in flight when the gates close hangs AHB-Lite.
     - high
     - GATE refuses new port accesses with ERROR and waits for the
       outstanding one before it clears any enable.
     - top bench ``test=drain_reload``, ``icp_port`` bench
       ``test=registers_and_stop``
     - passed at 8ca479a
   * - 21
     - The fabric runs at 1.05 GHz, so traffic to or from it is capped at
       about 950 beats per 1,000 lclk cycles.
     - not a fault
     - None. Line rate is measured on transit traffic between link ports.
     - top bench ``test=workload``
     - passed at 8ca479a
   * - 22
     - The partition's abstract blocks every layer that it uses over its
       whole outline. With M7 straps inside it, the top loses M7 over the
       eight partitions, about 122,600 um2 or 38% of the block, against the
       split of partitions to M6 and the top to M7. The top's global-route
       overflow rose from 91 (run 10) to 2,881 (run 11).
     - high
     - A partition keeps all its metal, supply straps and pins included, at
       M6 and below. The top's M7 straps cross each partition and join its
       M6 pins at every crossing.
     - the partition's sign-off ``routing`` check with its supply held to M6,
       the floorplan check's supply layers, and the top's global-route
       overflow by layer and place with and without M7 over the partitions
     - passed in run 12: the partition's supply stays on M1 to M6 (floorplan check) and routes with no marker. On one placed top, the global router read a total overflow of 96 with M7 open over the partitions and 479 with it closed, most of it in the band at the center's edges
   * - 23
     - The same metal reads differently by level. With M6 pins the top's drop
       at a partition pin was 16.0 mV and the partition's own 2.9 mV (2.70%
       of 0.7 V together). With M7 pins the partition's own drop rose to
       4.2 mV (0.60%, over its 0.5%), because the M6 to M7 vias moved into
       its share, and the top's fell only in a model.
     - high
     - With M6 pins the top's grid carries each pin's lumped current through
       the crossings nearest its middle. The partition's M6 pin straps stand
       at 2.7 um (37 a rail) and the top's via arrays over them have 21 cuts,
       sized from sign-off's own analysis. The sum per rail of the top's drop
       at the worst partition pin and the partition's own worst drop is
       reported against 2%.
     - sign-off ``ir`` at both levels, and the sum per rail in the closing
       run's record
     - passed at the partitions in run 12 (commit 1cabc53): the top's drop at
       the worst partition pin is 1.37% on VDD and 1.48% on VSS, the
       partition's own 0.430% and 0.397%, and the sums 1.80% and 1.88%
       against 2%. Run 13 (commit 85d3ffe) reads the same figures at the
       partitions, and the top's share is met at the fabric FIFO memories
       too (row 35)
   * - 24
     - The top's drop figures after the change came from a model of the
       macros alone, checked against sign-off at one point on VDD only, and
       that model put VSS below VDD where sign-off had VSS above.
     - medium
     - Design decisions on the drop rest on sign-off's ``ir`` run. A figure
       from any other analysis is marked as an estimate and names the
       analysis that made it.
     - the top's whole sign-off on the grid that is kept
     - passed in run 12: every drop figure in its record is sign-off's
       ``ir`` run, except one estimate that is marked so
   * - 25
     - The drop was judged at TT and 0.7 V, while the targets stand at SS and
       0.63 V. At 0.63 V each 3 mW SRAM draws 4.8 mA instead of 4.3 mA, and
       the share is of the smaller supply, so points beside SRAMs read about
       a fifth higher.
     - medium
     - The drop is judged at SS and 0.63 V at both levels.
     - sign-off ``ir`` at SS at both levels
     - passed in run 12: both levels' limits judge the drop at SS (``power.corner``)
   * - 26
     - ``lrst_n``, ``frst_n`` or ``phy5_rx_rst_n`` alone under full load, on
       the patched RTL. Under ``lrst_n`` the control region, the center and
       the partitions take the reset at the first edge of their clocks, while
       the ingress FIFO's read side (center clock), the egress FIFO's read
       side and both sides of the AHB-Lite handshake take it two edges later,
       so for two cycles they run beside logic that is already in reset.
     - not a fault
     - None. Each fabric FIFO's ready falls no later than its head pointer
       clears, the injection path and the fabric output drive no read or pop
       while in reset, and a request that the AHB-Lite lclk side passes to the
       control region in reset is dropped and sent again after the release.
       ``fab_in_ready`` fell 1 edge after either reset, ``fab_out_valid`` 3
       edges after ``lrst_n`` and 1 after ``frst_n``. No flit or response was
       lost beyond what the interface allows, duplicated or changed.
     - top bench ``test=reset_link``, ``test=reset_fabric``,
       ``test=reset_fabric_phases``, ``test=reset_rx``,
       ``test=reset_split_fault`` and ``test=reset_first_access``
       (``make bench-runs``)
     - passed at bca28a7
   * - 27
     - A transfer in the first cycle after a reset ends: a fabric flit offered
       from the first cycle after ``frst_n`` or ``lrst_n`` and held until
       ready; an AHB-Lite read, a write read back, a write and a read back to
       back, and a route table write, each after a reset of exactly the
       minimum length (4 fclk cycles) at 16 phases; a marker in the first
       rxclk cycle after ``phy5_rx_rst_n``.
     - not a fault
     - None. Each transfer waits until its interface is ready and is taken
       once. Reads ended after at most 15 fclk cycles against the bound of
       20, IRQ_ENABLE writes after 15 and route table writes after 25, for
       which the interface gives no bound. ``fab_in_ready`` rose 13 edges
       after a minimum-length ``frst_n`` was released, within the bound that
       counts from 16 lclk cycles after the assertion.
     - top bench ``test=reset_first_access`` and ``test=reset_rx``, and the
       fabric source's first flit in every reset run (``make bench-runs``)
     - passed at bca28a7
   * - 28
     - A reset asserted 1 ps before an lclk edge and 4 ps before an fclk
       edge, so that the first stage of each synchronizer that samples it can
       resolve either way: the read-side reset and write-side stages of both
       fabric FIFOs and the three stages of the AHB-Lite handshake, in all
       four combinations per FIFO read side and per handshake side, under
       ``frst_n`` and under ``lrst_n``, with a read waiting across each
       ``lrst_n``.
     - not a fault
     - None. In every combination a FIFO's ready falls at or before the edge
       at which its head pointer clears, and each side of the handshake
       clears its flags and toggles on one edge, so no toggle reads as an
       answer. Every read returned ID. Where the stages resolved late,
       ``fab_out_valid`` fell 4 edges after ``lrst_n``, exactly the bound of
       the patched interface (*Taormina-ICP interface*, "Reset timing at the
       ports").
     - top bench ``test=reset_meta`` with ``tb/icp_reset_meta.sv``
       (``make bench-runs``)
     - passed at bca28a7
   * - 29
     - ``frst_n`` and ``lrst_n`` overlapping, one released while the other
       is still asserted, in both orders, 3 times each under traffic, with a
       read offered in the first cycle after the first release.
     - not a fault
     - None in the RTL. Both fabric interfaces stay not ready until the last
       release, and the waiting read ends within 15 fclk cycles of it. The
       run first failed on the bench's monitor, which counted ``frst_n``'s
       2-edge bound on ``fab_out_valid`` from ``lrst_n``'s assertion 3 edges
       earlier. The monitor now counts each reset from its own assertion.
     - top bench ``test=reset_overlap`` (``make bench-runs``), monitor
       corrected at a4e2bee
     - passed at bca28a7
   * - 30
     - ``frst_n`` asserted and released in SLEEP, where the center clock that
       reads the ingress FIFO and writes the egress FIFO is stopped. Neither
       fabric FIFO resets as a unit. The ingress write side leaves reset
       against the read side's old pointer and counts more free slots than
       the FIFO has (12 of 8 with that pointer at 4) until the wake. The egress read side resets and sees the write side's
       old pointer. When the center clock restarts within 49 ps after an
       fclk edge, its first two edges fall in one fclk cycle, so the read
       side's ready rises one cycle before its count clears. After a wake
       11 ps past an fclk edge, ``fab_out`` delivered 16 stale copies of
       flits that had already left.
     - high
     - The ECO patch makes each fabric FIFO reset as a unit with a handshake.
       Its write side's reset synchronizer takes the unit reset ANDed with
       the read side's synchronized reset, so the write side leaves reset
       only after the read side's synchronizer has released, and the read
       side sets its ready only a cycle after it has seen the write side out
       of reset. In SLEEP the ingress write side now stays in reset until
       WAKE, and the egress count is fresh when ready rises. That is two
       gates per FIFO and no flip-flop. Keeping the center gate open while a
       fabric FIFO reset is pending was not taken: it needs a synchronizer of
       ``frst_n`` on lclk and a gate on the enable's one-cycle path, and
       ``frst_n`` in SLEEP would still have to last until the center side has
       taken it. The interface now says what ``frst_n`` in SLEEP does
       (*Taormina-ICP interface*, "Resets").
     - top bench ``test=reset_stopped_clock``, parts ``fabric_sleep``
       (``make bench-runs``)
     - passed at 129bd12: no failure in any part, and the restart 11 ps after
       an fclk edge with 5 flits counted in the egress FIFO delivers no
       stale flit. It failed at bca28a7 (the FIFO's ``write_free <= 8``
       assertion 182 times, 16 stale flits on ``fab_out``)
   * - 31
     - The same, with the fabric input's reset synchronizer resolving the
       release of ``frst_n`` one fclk edge after the ingress FIFO's write
       side, so that the write side is ready before the fabric input has seen
       the sequencer's stop again.
     - medium
     - The fix of row 30. Before it, ``fab_in_ready`` was 1 for 8 fclk edges
       in SLEEP, and a whole flit entered after STOP. It waited in the FIFO,
       could be looked up after WAKE while software was still reloading the
       route table, and left after RESTART. The frozen RTL fails alike. The
       ingress write side now stays in reset until WAKE, so ``fab_in_ready``
       stays 0 in SLEEP whichever edge the fabric input's synchronizer
       releases on.
     - top bench ``test=reset_stopped_clock``, part ``fabric_sleep_late``
       (``make bench-runs``)
     - passed at 129bd12 with no failure; it failed at bca28a7 (8 failures)
   * - 32
     - ``phy3_rx_rst_n`` asserted and released in GATED, where the
       partition's recovered and link clocks are stopped, and ``lrst_n``
       asserted and released in SLEEP.
     - not a fault
     - None. The receive FIFO clears its write pointer only once its read
       side has stopped, so both sides reset when the clocks run again after
       RESTART, and the link comes up. ``lrst_n`` returns the sequencer to
       RUN, which opens the gates while the reset is still asserted, so every
       register group takes it.
     - top bench ``test=reset_stopped_clock``, parts ``rx_gated`` and
       ``link_sleep`` (``make bench-runs``)
     - passed at bca28a7, in a run that failed on rows 30 and 31, and at
       129bd12
   * - 33
     - Resets shorter than the minimum, 0.3 to 0.9 ns at 16 phases. Because
       the read sides now enter reset two edges after the write sides, a
       fabric FIFO's write side can leave reset before its read side has
       entered it.
     - low
     - None for the pulse itself. With the fabric held in reset for 6 cycles
       every flit arrives, but the FIFOs' ``write_free <= 8`` assertion
       failed 5 times and the injection path's lookup slot differed from the
       FIFO head while ready was high 5 times. Where the fabric sees the same
       pulse, its next flit meets a ``fab_in_ready`` still high from before
       the reset, and on both RTLs unknown route lookups then keep 120 flits
       from ever arriving. Pulses of 1.0 ns and longer passed at 16 phases on
       both in a scratch run. The fix of row 30 removes the FIFO part at no
       cost: a write side now leaves reset only after its read side's
       synchronizer has released, and no FIFO assertion fails in the first
       two parts. The lookup slot failures (5) and the unknown lookups in
       part ``fabric_pin`` remain, and that part now also delivers 2
       misframed flits on ``fab_out`` amid the unknowns. The 32 Gray step
       failures came from the assertions themselves (see the findings
       below). The interface's minimum stands, and it could say what a
       shorter pulse does.
     - top bench ``test=reset_short`` (``make bench-runs``)
     - open; fails at 129bd12 (lookup slot assertion 5 times in part
       ``link``, 120 flits lost in part ``fabric_pin``), and at bca28a7 as on
       the frozen RTL
   * - 34
     - An AHB-Lite write whose request has crossed to lclk when ``frst_n`` is
       asserted. The patched lclk side goes on serving for 2 or 3 lclk
       cycles after the assertion, where the frozen RTL stopped at the first.
     - low
     - None. The write can still take effect although HRESETn has ended its
       transfer without a response. The interface does not say whether a
       transfer cut by HRESETn takes effect, and should say that this is
       free.
     - by reasoning only
     - open
   * - 35
     - The fabric FIFO memories' grid was sized at TT from a model of the
       grid, and sign-off takes a memory's current at the middle of each M4
       supply pin, which lay 0.7 um of a 0.096 um pin from the nearest VDD
       strap. Sign-off read 9.96 mV (1.58%) there in run 12, 1.6 mV above the
       cells beside the memories.
     - high
     - The fabric FIFO memories get a grid of their own: 0.6 um M5 straps
       with one over the middle of the pins, ten-cut vias to M4 and M6, and
       M6 straps at 1.35 um over each memory. Each part was sized on
       sign-off's own drop model, loaded as sign-off loads it, on run 12's
       layout with the grid rebuilt, and those figures are marked as
       estimates.
     - sign-off ``ir`` of the top in the closing run
     - passed in run 13 (commit 85d3ffe): 8.16 mV (1.30%) at the worst
       fabric FIFO memory, and the top's worst VDD point is again a partition
       pin (8.62 mV, 1.37%)
   * - 36
     - The fix of rows 30 and 31 on the patched RTL. Each fabric FIFO's write
       side now takes its release from the read side's reset synchronizer,
       through a gate from the read clock into the write side's synchronizer,
       and the read side's ready waits for the write side. After a release
       ``fab_in_ready`` rises 2 fclk edges later than before: 9 edges after
       ``lrst_n`` (7 before) and 10 after a minimum-length ``lrst_n`` (8
       before), against the interface's former bound of 10. ``frst_n`` in
       SLEEP keeps both fabric FIFOs not ready until WAKE.
     - not a fault
     - None in the RTL. The gate only releases: the read side's synchronizer
       clears with the unit reset, so it never asserts a reset alone. A late
       resolution of the write side's first stage delays the release by one
       edge. The interface's bound on ``fab_in_ready`` after a release is now
       12 edges (*Taormina-ICP interface*, "Reset timing at the ports"), and
       the reference model's with it, which keeps the margin of two edges.
       Release bounds of the other ports are unchanged.
     - every run of ``make bench-runs``; the new crossing by reasoning only
     - passed at 129bd12 in zero-delay simulation, 29 of 30 runs
       (``test=reset_short`` fails as row 33 gives), and again in run 15.
       On the ECO's top, sign-off's crossing, equivalence and timing checks
       pass (run 15, whole run ``SIGNOFF PASS``). No run resolves the new
       stage late

Findings during implementation
------------------------------

These were found after the review, by a failing run, a probe or by reasoning
about the RTL. Each stays listed, with its state, whether or not it was
fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - finding
     - action
     - state
   * - After ``frst_n`` mid-traffic, the allocator could still grant crossbar
       input 8 within its four-cycle request lag, and the injection path
       streamed the reset head under a discarded flit's route (top bench
       ``test=reset_fabric``, flow 65 flit 29 on port 5).
     - Input 8's decisions are cleared while the ingress FIFO is not ready,
       and a grant from the cycle before is dropped with its output start.
     - fixed at c05c4aa; the bench's fixed reset moment does not reach the
       one-cycle case, which a 64-point sweep in a scratch bench did
   * - The fabric FIFOs' read-side registers use the asynchronously asserted
       unit reset as a synchronous reset. When the reset asserts close to a
       clock edge, the head pointer and the ready register can see it in
       different cycles, so for one cycle a grant can meet a reset head with
       ready still high. The ingress FIFO's read side meets this under
       ``frst_n`` alone, while the injection path and the allocator run.
     - Top bench ``test=reset_split_fault`` (part ``fabric_ingress``) plants
       the split at 32 phases of ``frst_n``: at the first center clock edge
       after the reset asserts, ``read_back`` and the synchronized write-side
       reset keep the values that they would have had without it. The ECO
       patch (``eco/eco1-rtl.patch``) takes the read side's reset through a
       two-stage synchronizer as well, so that its registers and
       ``read_alive`` enter reset on one edge, and ready falls no later than
       the head pointer clears.
     - fixed in release 1.2 by the reset ECO (patch at 4395ee2, run 15).
       With the plant the
       frozen RTL fails the part (a flit of flow 65, bound for the fabric,
       leaves on port 1 under another flit's route, another flit of flow 67
       comes twice, and the injection path's slot assertion fails 32 times).
       Without the plant the part passes (``make eco1-fault``), and the
       patched RTL passes it (``make bench-runs``). Rows 26 to 34 review the
       patched reset scheme
   * - The egress FIFO's ``read_alive`` is the asynchronously asserted reset
       itself, and the fabric output's registers and the memory read take it
       as an enable. Under ``lrst_n`` alone the fabric output holds a cut flit
       to finish it after the reset, so a beat counter that sees the reset one
       fclk cycle late steps past a beat that was never read, and the flit
       leaves with one beat missing. The fabric's framing is then lost.
     - Part ``link_fabric_out`` of ``test=reset_split_fault`` plants the
       beat counter one fclk cycle late at 4 assertions of ``lrst_n`` under
       ejection traffic. The same patch makes ``read_alive`` from the
       synchronized read-side reset, so the fabric output pauses on one edge.
     - fixed in release 1.2 by the reset ECO (patch at 4395ee2, run 15).
       With the plant the
       frozen RTL fails the part (beat 5 of flow 65 flit 349 replaced by beat
       6, then every later flit on the fabric misframed), and the patched RTL
       passes it
   * - The AHB-Lite fclk side's sent flag, its last acknowledgement and the
       synchronized acknowledgement toggle take the unit reset as a
       synchronous reset. Under ``lrst_n`` alone the transfer state machine
       keeps running, and a toggle that clears a cycle before the other two
       reads as an answer, so a waiting read ends with the previous
       response's data.
     - Part ``link_ahb`` plants the sent flag and the last acknowledgement
       one fclk cycle late at 4 assertions of ``lrst_n``, each with an ID
       read waiting after an odd number of answers, the last of them a
       PORT_MAP read. The patch takes both sides of the handshake through a
       two-stage synchronizer. The lclk side is harmless alone, because its
       split can only send one request that the state before the reset had
       decided, and the fclk side drops the answer; it changes with the fclk
       side, so that its acknowledgement toggle still clears after the fclk
       side's flags and never crosses as an answer.
     - fixed in release 1.2 by the reset ECO (patch at 4395ee2, run 15).
       With the plant the
       frozen RTL fails the part three times (the ID read returns 0x76543210),
       and the patched RTL passes it
   * - The write sides of the fabric FIFOs take the unit reset as a
       synchronous reset, and ``write_ready`` is the reset itself, which the
       fabric input (``lrst_n`` alone) and the ejection path (``frst_n``
       alone) take into their registers while they run.
     - None. A split there does no harm: both read the FIFO not ready in
       every cycle of the reset and clear their flit state each cycle, a
       beat that the fabric input still takes at the second fclk edge is
       dropped with its flit, and a grant that the ejection path's late ready
       lets through is dropped as every flit to the fabric is under
       ``frst_n``. Parts ``link_fabric_in`` and ``fabric_eject`` of
       ``test=reset_split_fault`` plant the fabric input's ready, keep flags
       and the ejection path's ready, credit and flit flags one cycle late at
       10 and 48 assertions.
     - not changed; both parts pass on the frozen and the patched RTL. The
       interface gives the second edge for ``fab_in_ready``
   * - Each partition's receive side takes its reset, which asserts at once,
       as a synchronous reset in the capture, framer and receive FIFO's
       write side, while the lclk side runs under ``phyN_rx_rst_n`` alone.
     - None. A beat written from the split state is either the beat that a
       reset one cycle later would have written, or a beat without a header,
       which the lclk side ignores outside a flit, or part of a flit that it
       discards when the FIFO stops. The write pointer and the memory take
       the same write enable. Part ``rx`` of ``test=reset_split_fault``
       plants the lock, run and flit flags one rxclk cycle late at 8 beat
       positions of port 5.
     - not changed, so the partition needs no ECO; the part passes on the
       frozen and the patched RTL
   * - The resets of whole domains take their synchronizer's output as a
       synchronous reset: ``control_rst_n``, ``center_rst_n`` and each
       partition's ``lrst_sync_n`` under ``lrst_n``, and ``fabric_rst_n``
       under ``frst_n``.
     - None. Each of these resets every register of its clock in the block,
       so the split state lasts one cycle and is seen only by registers that
       are in reset at the next edge. What crosses to another clock is a
       level through a synchronizer (``fabric_stop``, ``halted``, the
       interrupt) or passes a FIFO or handshake side that resets with it. The
       center and partition clocks may be stopped when ``lrst_n`` asserts,
       and their registers then take it at the first edge after the gate
       opens, long after the assertion.
     - not changed; by reasoning, with no split planted. ``test=reset_link``,
       ``test=reset_fabric`` and ``test=reset_fabric_phases`` pass on the
       frozen and the patched RTL
   * - The interface's rule that a granted flit's first beat comes before any
       later flit of its input is not checked while a replay runs on the
       output.
     - ``icp_port`` bench ``test=replay_order`` grants flits of the port's
       own input to its output just before replays (16 within 24 cycles).
       Their beats on ``xb_rx`` are checked against the grant, and the
       transmit order check of every run fails if one leaves after the
       replay.
     - passed at 0b6c74a
   * - ``xb_rx_req_port``, ``xb_rx_req_turn`` and ``xb_rx_credit`` have no
       reset and are unknown while their valid is low.
     - The allocator reads them only with valid, and the four-state check
       judges control outputs only.
     - open, no functional effect seen
   * - ``RX_FIFO_DEPTH`` of 7 and 8 passed the partition bench only in a
       scratch build.
     - ``make bench-depths`` runs every partition bench run at depths 6, 7
       and 8. At depth 7 every run first failed on the FIFO's own depth
       assertion, which allowed 6 and 8 only. The assertion now allows 6 to
       8 (commit 5e2d8a1), because the Johnson-counter pointers change one
       bit per step at any depth.
     - passed at 0b6c74a, 36 of 36 runs
   * - With one VC slot free, a resent copy of a flit that arrived in the
       cycle its original was judged still matched the expected sequence
       number and took the last slot. The next flit, which held the last
       credit, was dropped and acknowledged 67.21 cycles after its first
       arrival, against the 23-cycle ack loop (partition bench
       ``test=resend_last_slot``).
     - While a written flit with the expected number waits for its CRC
       result, only the next number is stored.
     - fixed at d4e18ed; acknowledged after 9.21 cycles on the partition
       bench
   * - The interface asks for a marker before every init flit, but a header
       that had not left the transmitter when link start began is sent as an
       init flit right after ``ctl_link_init``, with no marker before it.
     - The interface states that one exception (*Taormina-ICP interface*,
       "Alignment markers"). The ``icp_port`` bench checks every init flit
       on ``phy_tx_data`` in every run.
     - passed at 0b6c74a; ``test=reset_link`` and ``test=registers_and_stop``
       send 1 and 10 such flits
   * - How soon ``ctl_idle`` may rise after the last beat on ``xb_rx`` is not
       specified, so a mutant that raises it one cycle early (partition
       control draw, ``rx_idle`` without ``read_data_valid``) survives.
     - The interface gives the lag (*Taormina-ICP interface*, "Crossbar
       timing"), and the ``icp_port`` bench checks it in every run. That
       mutant, applied by hand, fails ``test=crc_one``, ``busy`` and
       ``reset_rx``.
     - passed at 0b6c74a; sign-off's mutant check of the partition now
       catches it (``test=crc_one``), 28 of 30 and 19 of 20
   * - The partition may start a replay one cycle before a granted flit
       reaches its transmit buffer, so that flit leaves after the replay.
       The link partner accepts both orders, and the interface does not say
       which is meant. Two mutants of the top's draw that change only that
       order survive.
     - The interface says that a flit from the crossbar always leaves ahead
       of a later replay (*Taormina-ICP interface*, "Transmitting"). The
       ``icp_port`` bench checks it in every run, and ``test=replay_order``
       sweeps a second flit across the last cycles before a replay.
     - passed at 0b6c74a; the closest replay began 13 cycles after the last
       crossbar flit. The top's two survivors of that kind (``ready_past[8]``
       stuck at 0 and ``!in_valid`` stuck at 1 in the transmit buffer's
       drained flag), applied by hand to the partition, fail
       ``test=replay_order`` alone. In the top's own mutant check they still
       survive, because the top bench cannot see ``xb_tx``
   * - The top bench's check that the VCs of one input take turns allows one
       lost turn, because a cycle held off for a marker can cost a waiting
       VC its turn in the allocator.
     - The check asks for strict alternation, and the shared-slot phase of
       top bench ``test=partner_restart`` runs once with a marker every 255
       flits and once with a marker before every flit.
     - passed at 0b6c74a; no lost turn was seen in either pass
   * - Each setup round of the top's placement repair could put another
       buffer ahead of the last one at a weak driver instead of sizing it.
       About 7,300 buffers drove only another repair buffer within 5 um,
       and a chain of them at the allocator's grant register missed setup by
       11.5 ps after routing (run 11).
     - The placement hook takes out such stacked buffers after the repair
       rounds and sizes the drivers again. Repeaters spaced along a wire
       stay.
     - fixed at 63f2811; the top's ECO meets setup in run 12
   * - Where one of the top's M7 straps stood 60 nm from ``u_port4``, the
       channel's M6 strap and its via to that M7 strap broke the M6 spacing
       to the partition's obstruction (38 router markers).
     - A hook after the grid takes off such vias and cuts the strap back.
     - fixed at 176f99c; the top routes with no marker in run 12
   * - Surviving mutants that change no port output: a high bit of the
       receive capture's lane error count (at most 48), the transmit
       buffer's ``reading`` input, which feeds a lag rule whose result does
       not depend on it, and the link start marker flag, which is set only
       while a marker is due anyway (each compared cycle by cycle with the
       unchanged design over every partition run), and output 4's VC
       register of the crossbar between output starts, which is read only
       at a start (by reasoning).
     - none; the bars of the mutant check allow for them
     - open, no test can tell them apart at the ports
   * - The fabric FIFOs' Gray step assertions fired at the release edge of a
       side that takes its reset at two edges only: a side whose clock was
       stopped through the reset (the center side in SLEEP, 9 times in
       ``test=reset_stopped_clock``) and a side that a pulse below the
       minimum reaches (32 times in ``test=reset_short``). Such a side clears
       its pointer at the first edge and is released at the second, and
       ``disable iff`` takes the reset's value after the edge, so the
       assertion compared the cleared pointer with the one from before the
       reset.
     - Each Gray step assertion checks only at edges where its side was out
       of reset before the edge. A two-bit step planted in operation on each
       pointer still fails them (a scratch run of ``test=workload``).
     - fixed in the ECO patch at 29b518f

   * - An init flit made in the link start cycle carried ``init_ack = 1``.
       In that cycle ``init_received`` still held the previous link start's
       value, and both a header demoted to an init flit in the transmitter's
       last stage and an init flit assembled then took it. A partner past its
       quiet time went up on the flit although the port had just restarted,
       and flits that it then sent were lost at its next link start.
     - Stage 2 writes ``init_ack`` into every init flit, assembled or
       demoted, as ``init_received`` and not link start. ``icp_port`` bench
       ``test=restart_init_ack`` pulses ``ctl_restart`` at every stage of an
       idle header, a replay's first header and an init header, and checks
       every init flit until an init flit has arrived. Release 1.2's RTL
       fails it ("init flit 1 cycles after ctl_link_init carries init_ack =
       1 within the quiet time").
     - fixed at bc74778; the run passes with 54 link starts and 1,509 init
       flits checked (``make bench-runs``, run 16)
   * - One bit error on an idle flit made the receiver ask for replays
       without end. A data flit accepted before the replay arrived came
       again in it, and every good data flit with ``seq != E`` counted as a
       loss. A wait ended only on an accepted data flit, so on a quiet link
       the request was repeated every 256 cycles.
     - A data flit 1 to 32 behind *E* is dropped as a duplicate, and a good
       idle flit with ``seq = E`` ends the wait (*Taormina-ICP interface*,
       "Receiving"). Both protocol models follow the new rule and check that
       a receiver asks for no more replays than faults have happened; the
       old rule fails that check in both models (*Taormina-ICP protocol
       models*, finding 5). ``icp_port`` bench ``test=idle_error_busy`` and
       ``test=idle_error_quiet`` flip one bit of one idle flit. Release 1.2's
       RTL asks for 56 and 12 replays there.
     - fixed at bc74778, models at 0990f0c; one request and one replay in
       each run (``make bench-runs``, run 16), and ``make model`` passes
   * - A link start of a busy output left one VC slot counted as held. The
       allocator could start a flit on the ``xb_tx_ready`` of the
       partition's link start cycle, one cycle after the counters were
       cleared, and the partition discarded that flit, so no credit came
       back for it. CREDIT_o then read, for example, ``0C0010`` after a
       drain.
     - The counters are cleared in the cycle after ``link_init`` as well.
       Top bench ``test=restart_credit`` restarts the far end of port 3 80
       times under full load and reads every CREDIT_o after each drain.
       Release 1.2's RTL fails 7 of 80 drains.
     - fixed at ec5a033; 0 of 80 drains fail (``make bench-runs``, run 16)
   * - The VCs of one input were not served in round-robin order. The VC
       pointer moved after every offer, won or lost, so an input that lost
       most offers to other inputs always won with the same VC, and a VC 1
       flit waited behind 125 VC 0 grants of its input.
     - The pointer moves on a grant only. An output whose ``xb_tx_ready``
       has been 0 for 15 cycles is held off, and its VCs leave the choice,
       so that a VC whose output stays not ready does not keep the other
       VCs of its input waiting. Top bench ``test=vc_turns`` checks the
       order on the reported case, with random VCs on every input, and
       through a link start. Release 1.2's RTL fails it.
     - fixed at ac6830a; no grant passed over an asking VC in 2,980 grants
       (``make bench-runs``, run 16)
   * - An AHB-Lite transfer offered in the first fclk cycle after HRESETn
       was lost, and ``hreadyout`` was 0 in reset. The address phase logic
       took the synchronized fabric reset, which holds for two edges after
       the release.
     - The address phase logic runs through the synchronized reset. A
       transfer taken while it is low is held in its data phase until the
       crossing is out of reset, any other is abandoned, which keeps
       ``hreadyout`` at 1, and an address phase at the first two edges of a
       reset is ignored. Top bench ``test=reset_ahb_first_cycle`` offers a
       write of PORT_MAP or a read of ID in the first cycle after
       ``frst_n``, ``lrst_n`` or both, at 8 phases. Release 1.2's RTL fails
       it 96 times.
     - fixed at 8a395f5; the run passes with 12 or 13 wait states (``make
       bench-runs``, run 16)
   * - Injection took 0.943 beats per fclk cycle. A route lookup was issued
       only when the two-entry queue had room, and a lookup takes 11 cycles,
       so the next head was looked up later than its grant could come.
     - The lookup queue holds three flits. Top bench ``test=inject_rate``
       offers a beat in every fclk cycle to eight one-hop routes.
     - fixed at 53e856d; 1.000 beats per fclk cycle over 40,000 cycles
       (``make bench-runs``, run 16)
   * - Weaknesses of the tests above. ``test=restart_init_ack`` accepts
       ``init_ack = 1`` after the quiet time once any init flit has arrived
       since link start, which is looser than the RTL's rule. The hold-off
       bound rests on a probe: over 11 top runs and all 8 ports, a marker or
       the flits ahead kept ``xb_tx_ready`` at 0 for 8 cycles at most. The
       second clear cycle and the hold-off are reached only by the run list's
       runs, not by the twelve runs of sign-off's bench and mutant checks.
       ``test=inject_rate`` writes no route table entry during the run. No
       run repeats the restart of every chip at the top level, where the
       stale ``init_ack`` lost flits. The message model treats a grant and the
       credit clear of a link start as single steps, so it cannot show the
       stale credit.
     - none
     - open
   * - After HRESETn is asserted, ``hreadyout`` is 1 from the second fclk
       edge, and at power-up from the fourth, because the bridge's
       registers take a synchronous reset (no scan flop of the kit has an
       asynchronous one).
     - none; the interface gives the bound ("Reset timing at the ports")
     - open, by reasoning
   * - Survivors of sign-off's mutant checks on release 1.3 (run 16)
       beside those listed above. At the partition, the new receive rule's
       gap term (a good data flit neither in order nor a duplicate taken as
       no loss) survived, because every partition run that loses a flit
       also sends an idle flit or a bad CRC soon after. At the top, two
       mutants of partition logic in one port survived: the oldest ready
       bit of the transmit buffer's start window (``ready_past[8]`` of
       ``u_port5``) at 0, and the transmit buffer's ``in_valid`` term of
       ``drained_before`` (``u_port2``) at 1. Both only let a replay begin
       ahead of a flit that is already on its way from the crossbar, which
       the top's twelve runs never meet.
     - ``icp_port`` bench ``test=gap_loss`` loses a new data flit whole in a
       stream at full rate and times the replay request. It kills the
       partition's survivor (167 cycles against 63), as ``make
       check-faults-bench`` shows. The partition bench's
       ``test=replay_order``, one of sign-off's twelve partition runs,
       kills each top survivor applied to every port ("flit from xb_tx in
       cycle 8668 sent in cycle 8690, after the replay begun in cycle
       8673"), in a probe with ``make bench-runs`` on a mutated copy.
     - partition survivor killed by a run of the list at 3f9fc03; the top
       survivors stay alive in the top's own draw, which runs only the
       top's twelve runs
