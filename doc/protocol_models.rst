Link protocol models
====================

Two Murphi models check the link protocol of Taormina-ICP. They were written
from the interface while the RTL was being written, and their findings were
applied to both afterwards. The message model covers two ports that exchange whole flits over
lossy channels, and it checks link start, go-back-N replay and pooled credits.
The pipeline model covers one partition cycle by cycle, from the crossbar
through the replay buffer to the transmit pins and from the receive pins
through the CRC check to the ack register and the VC slots. Both models use the
rules of the Taormina-ICP interface, sections Flit format, Link protocol and
Crossbar timing, with the changes listed under Findings below.

Running the models
------------------

You run both models with ``make model`` from the top of the repository. The
target comes from ``model/model.mk``, which the top makefile includes. It
generates each verifier with rumur, compiles it with ``gcc -O2 -mcx16``, runs
it on 2 threads and fails when a model reports an error, misses a cover or
runs for more than 300 s. It prints a line every 30 s while a model runs,
and the full output stays in ``build/model/NAME.log``. The model checker comes
from the distribution, and ``make model-tools`` installs it. ``make model`` is
not part of CI.

.. list-table:: Results on 2 threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - link_messages
     - 2,371,077
     - 8,392,529
     - 104 s
   * - link_pipeline
     - 3,949,461
     - 6,857,622
     - 149 s

Both times include the liveness check, which takes about two thirds of the
pipeline model's run. They come from one ``make model`` on a machine shared
with layout runs, and an earlier run of the same models took 86 s and 157 s.

Message model
-------------

``model/link_messages.m`` holds two ports, each with its transmitter, receiver
and allocator counters, and one FIFO channel in each direction. A channel can
lose a flit or deliver it with a bad CRC. Every port runs the whole protocol:
sequence numbers, cumulative acks, go-back-N replay with the replay_req
toggle, the receiver's re-request timer, link start with init and init_ack,
and credits as running totals per VC in every idle and data header.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - model
     - design
   * - sequence numbers
     - modulo 4
     - modulo 256
   * - flits held (window)
     - 2
     - 32
   * - VCs and partner slots
     - 2 VCs, 1 reserved slot each, pool of 1
     - 4 VCs, 1 reserved slot each, pool of 12
   * - credit totals
     - modulo 3
     - modulo 256
   * - flits in flight per channel
     - 2
     - about L / 8 + 2
   * - data flits offered
     - 3 by port 0, none by port 1
     - unbounded
   * - lost or corrupted flits
     - 1 per run
     - unbounded
   * - restarts from outside
     - 1 per run, either port, at any time
     - unbounded

A window of 2 is the smallest that replays more than one flit. Modulo 4 is the
smallest modulus at which a receiver can tell a replayed duplicate (E-2 or
E-1) from a flit after a gap (E+1), as the design does with E-32 to E-1 and
E+1 to E+31. Note that the model also passes at modulo 3, where a flit after a
gap is dropped as a duplicate and the next idle flit finds the gap instead, so
the checks do not depend on that distinction. One start state has the link up
after two flits, so the three flits wrap the sequence numbers. The other has
both ports just out of reset. Restarts that a received init causes are not
limited. Two flits in flight let a stale init sit ahead of or behind a newer
flit, which is the case that link start must survive.

The model checks these properties:

* Data and order. Every flit that a receiver accepts is accepted once, in the
  order in which its sender took it, and every flit that a receiver skips has
  been counted in LOST by its sender. An acknowledgement never covers a flit
  that the partner did not accept.
* Ownership of slots. A receiver never accepts a flit into a full VC buffer or
  a full pool. A returned credit never exceeds the slots that the allocator
  holds, and the pool count always matches the VC counts. While both ports are
  up, the allocator counts at least as many flits per VC as the partner
  buffers.
* Unexpected messages. An acknowledgement outside the transmitter's window, or
  a credit return for a slot that it does not hold, is an error.
* Replay requests. The two receivers together invert their replay_req toggle
  on a detected loss no more often than faults have happened, so a bad or
  lost flit costs one request. Repeats of the re-request timer are not
  counted, because they stand for a lost request or a lost replay.
* Progress. From every reachable state, once faults and restarts stop, both
  ports can come up, every offered flit can be taken, forwarded or counted,
  every ack and credit can return, and neither receiver is left waiting for a
  replay. This is a liveness property in the form that rumur checks (from
  every state the goal stays reachable), so it needs no fairness. The model
  gets there with a rule that spends the rest of the fault and restart budget,
  and only states whose budget is spent must reach the goal.

Covers show that the colliding cases are reached: a replay request during a
replay, a replay overtaken by an acknowledgement, a pool slot in use, a
sequence number that wraps, a restart seen from the partner, a held flit
counted lost, a counted flit that is still delivered, a stale init discarded
in the quiet time, a replayed duplicate dropped, a duplicate dropped after a
corrupted idle flit (new data accepted before the replay arrived), and a wait
ended by an idle flit.

The model leaves out data flits in the reverse direction, because the two
directions share only header slots and link start, and the pipeline model
covers the headers written on replayed flits. It also leaves out more than one
fault and more than one restart per run in the checked size. Two further runs
of the same model with 2 data flits passed, one with 2 restarts (954,293
states, 31 s) and one with 2 faults (2,407,349 states, 97 s). Idle flits are
sent into an empty channel only, because a second idle in flight repeats
header state that later headers carry too. The re-request timer expires only
when nothing is on the way to the waiting receiver, because the timer is
longer than the replay loop. The quiet time is modeled as lasting until a flit
of the restarted port has arrived or been lost and every flit that the
partner sent before that has arrived.

Pipeline model
--------------

``model/link_pipeline.m`` holds one partition with the link up and an
abstract link partner. One clock rule is one lclk cycle. Before it, ordered
choice rules let the environment decide whether the crossbar uses an offered
slot, whether a flit is corrupted or lost, what the partner sends, when a
re-request timer expires and when the crossbar grants a VC.

The transmit side offers a crossbar slot with ``xb_tx_ready``, writes each new
flit into the replay buffer at the entry for its sequence number modulo the
buffer size, writes type, seq, ack, credit totals and replay_req into the
header in stage M (the header mux), and replays from the oldest held flit
after a marker. The replay buffer is one single-port RAM. The receive side
takes each partner flit into stage C, writes data flits into the VC slot table
from their header, checks the CRC, checks the sequence number and updates the
ack register. It then queues the slot on its VC, or frees it. The crossbar
reads queued slots, and each freed slot adds to the credit total of its VC.

.. list-table:: Cycle counts in the pipeline model
   :header-rows: 1

   * - step
     - cycles
   * - ``xb_tx_ready`` to the slot's first beat in stage M
     - 9 (8 to ``xb_tx``, 1 input register)
   * - flit slot, and marker
     - 8, and 1
   * - stage M to the transmit pins
     - 2
   * - receive pins to stage C (capture, deskew, crossing FIFO in its slow
       phase)
     - 7
   * - last beat in stage C to the CRC result
     - 2
   * - sequence check and ack register
     - 1
   * - grant of a VC head to its slot being free
     - 11

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - item
     - model
     - design
   * - sequence numbers
     - modulo 4
     - modulo 256
   * - replay buffer and window
     - 2 flits
     - 32 flits
   * - VC slots
     - 3 for 2 VCs
     - 16 for 4 VCs
   * - flits from the crossbar, from the partner
     - 3, 2
     - unbounded
   * - lost or corrupted flits
     - 1 per run, either direction
     - unbounded

The model checks these properties:

* A replayed flit carries the ack register's value in the cycle of its header.
  The buffer also keeps the ack that was current when the flit was written,
  and a cover shows that the two differ.
* The ack loop, from a flit's last beat at the receive pins to an ack that
  covers it at the transmit pins, is at most 23 cycles.
* No replay buffer entry is written while it holds an unacknowledged flit,
  the buffer holds exactly the flits from A+1 to S-1, and no cycle both reads
  and writes it.
* Every partner flit is accepted once and in order, and every flit of this
  port reaches the partner once and in order.
* Both receivers together ask for a replay on a detected loss no more often
  than faults have happened, as in the message model.
* The partner holds a credit for every queued or read VC slot. A good flit
  in sequence always finds a slot, unless a corrupted header ahead of it took
  one.
* Progress, as in the message model: once faults stop, every flit is sent,
  acknowledged and read, every credit returns, and neither receiver is left
  waiting for a replay.

The model leaves out link start, the periodic marker (the marker before a
replay gives the same 9-cycle slot), hunting and framing, the hop list and
the CRC itself. The partner sees each header in the cycle of stage M, so its
replies come back sooner than on a real link. This makes the receive pipeline
overlap more, not less. Re-request timers expire only once the previous
request has been served.

The worst ack loop in the model is 20 cycles. The model passes with a limit
of 20 and fails with 19. This is the plan's 19 cycles plus one for the slow
phase of the crossing. The wait for the next header is at most 8 cycles,
also after a marker.

Findings
--------

Five counterexamples were found, and each led to a change of the protocol,
which both models now include. The fifth was first seen in simulation of the
partition, and both models now reach it. Other points were left open by the
Taormina-ICP interface, and the models had to decide them.

.. list-table::
   :header-rows: 1

   * - number
     - model
     - failing case
     - change
   * - 1
     - messages
     - A port restarts while its partner is up. Idle flits that the partner
       sends before it learns of the restart reach the port in start, which
       takes their ack as acknowledging flits that it no longer holds, and
       their credit totals as returns against counters at zero
       ("acknowledgement outside the window"). The quiet time of change 2
       does not prevent this. If the first init flit of the restarted port
       is corrupted, the partner stays up and its idle flits keep arriving
       after the quiet time.
     - A port in start acts on init flits only. Data and idle flits, their
       ack, credits and replay_req included, are ignored until an init flit
       has arrived. The first good idle or data flit after that brings the
       port up, and a data flit that does so is not accepted and comes again
       by replay.
   * - 2
     - messages
     - A port restarts right after link up, while an init flit with
       ``init_ack = 1`` from its partner is still in flight. It goes up on
       that stale flit at once, and the partner never learns of the restart.
       The allocator counts VC 0 as free, while the partner still buffers
       the flit sent before the restart ("allocator covers the partner's
       buffer").
     - On entering start, a port discards every flit that it receives for a
       quiet time of 256 cycles, and it sends init flits meanwhile. The quiet
       time must exceed the round trip, about 49 + 2L cycles, so it covers a
       one-way latency L of up to about 100 cycles, the same limit as the
       replay re-request interval.
   * - 3
     - pipeline
     - ``xb_tx_ready`` for a slot is given 9 cycles before the slot's first
       beat reaches stage M, so the flit of the previously offered slot has
       not arrived yet. Counting only held flits lets a third flit into a
       2-flit buffer, and it overwrites the oldest unacknowledged one ("replay
       buffer entry overwritten while held").
     - ``xb_tx_ready`` is 0 while the flits held plus an offered slot whose
       flit has not yet arrived reach 32.
   * - 4
     - pipeline
     - Flit k fails its CRC, and flit k+1 was written into a VC slot on the
       assumption that k would pass. The replayed k arrives while k+1 is
       still in the CRC pipeline, is compared with E+1 and is not written, so
       recovery waits for the re-request timer ("good in-sequence flit not
       written").
     - When a written flit is rejected, the younger flit that was written on
       its account is rejected too, and its slot is freed at once.
   * - 5
     - messages, pipeline
     - Port 0 sends an idle flit and then a new flit, and port 1 receives the
       idle flit with a bad CRC. Port 1 asks for a replay and accepts the new
       flit, which port 0 then sends again in the replay. Port 1 takes the
       duplicate, a good data flit with ``seq != E``, as a loss and asks
       again ("one replay request per fault", 8 rules after the start
       state). In the design this repeats after every replay for as long as
       data flows. On a quiet link the replay is empty, no data flit ends the
       wait, and the receiver asks every 256 cycles for good (the progress
       property fails once no receiver may be left waiting).
     - A good data flit with seq E-32 to E-1 is a duplicate from a replay and
       is dropped without a loss, and a good idle flit with ``seq = E`` ends
       the wait for a replay, because it shows that nothing is missing. The
       models use E-2 to E-1.

.. list-table:: Decisions that the models forced
   :header-rows: 1

   * - point
     - decision
   * - a header with both an ack and a new replay_req
     - The ack is taken first, so the replay starts from the new A+1.
   * - acks that arrive during a replay
     - The replay skips flits that become acknowledged.
   * - init flits
     - Their ack and credit fields carry nothing and are never read.
   * - LOST
     - It counts flits that may be lost. A flit on the wire when its sender
       restarts can still be delivered after it was counted.
   * - ``xb_tx_ready``
     - It is 1 for one cycle per transmit slot that can take a crossbar flit,
       8 cycles before that slot's first beat is on ``xb_tx``. A flit starts
       only in such a slot, and an offered slot that gets no flit carries an
       idle flit.
   * - replay start
     - A replay request takes the next slot, with a marker before it, unless
       that slot is already offered to the crossbar. In that case the
       replay starts one slot later. The first replay read is issued in the
       marker cycle, so the marker also separates the last write from the
       first read of the single-port buffer. A restarted replay gets a marker
       too.
   * - VC slot table
     - A data flit is written from its header when its seq equals E, or,
       while a written flit with seq equal to E still waits for its CRC
       result, when its seq equals E+1 and no longer E. It goes into any free
       slot, because the reserved slots and the pool exist only in the
       allocator's counts. Tying each VC to its own slot fails as soon as a
       VC's first flit leaves while its second still holds the pool slot.
   * - good flit without a slot
     - This happens only when a corrupted header took the slot. The flit is
       handled as a sequence gap and replayed.

Bench tests
-----------

Each counterexample is a test case for the partition and top benches. The
cases below use the bench's link partner with 16 cycles of latency unless
they say otherwise.

#. Stale headers during link start. Start with the link up and 10 data flits
   sent from port A and acknowledged, with credits outstanding on two VCs.
   Pulse ``ctl_restart`` on A. Corrupt every flit from A to the partner for
   600 cycles, so that the partner stays up and keeps sending idle flits.
   Check that A's SEQ register stays at S = 0, A = 255, E = 0, that A's
   output credit counters stay at their link start values, and that REPLAYS
   does not change. Then stop the corruption. The partner restarts, both
   ports come up, and the scoreboard sees no duplicate and no flit missing
   that LOST does not count.
#. Stale init_ack after a restart. Start both ports in link start. Let A go
   up on the partner's first ``init_ack = 1`` flit, send one data flit on
   VC 0, and pulse ``ctl_restart`` on A 1 to 60 cycles after
   ``ctl_link_up`` rises, while more init flits of the partner are in flight.
   Sweep the delay cycle by cycle. Check that A comes up only after the
   partner has restarted (its ``ctl_link_init`` pulses), that A's first flit
   after the restart is accepted with seq 0, that no VC buffer of the
   partner overflows, and that LOST counts the flit sent before the restart.
#. Window full with an offered slot. Stop the partner's acks (hold its
   receiver waiting, or keep its ack field fixed), then send flits back to
   back from the crossbar. Check that at most 32 flits are held
   (S - A - 1 in the SEQ register), that ``xb_tx_ready`` stays 0 once 31
   flits are held and a slot is offered, and that a replay of all 32 flits
   sends the data of each one unchanged.
#. Replay soon after a CRC error. Use a link partner with 0 to 2 cycles of
   latency. Send flits k and k+1 back to back with a CRC error in k, and let
   the partner replay from k at once. Check that the replayed k is accepted
   on its first arrival, that the partner's REPLAYS rises by one, and that no
   second replay follows 256 cycles later.
#. Ack loop. With traffic both ways, sweep the phase of the receive stream
   against the transmit slots cycle by cycle, with a replay marker after the
   slot that just missed the ack register update and the crossing in its slow
   phase. Check every ack loop against 23 cycles. The model's worst case is
   20.
#. Bad idle flit (finding 5, partition runs ``test=idle_error_busy`` and
   ``test=idle_error_quiet``). With the partner 10 cycles away, flip one
   payload bit of one idle flit to the port, once while the partner sends new
   data in 70% of its flit slots and once on a quiet link with every flit
   acknowledged. Check that the partner sees exactly one replay_req toggle in
   the next 3,000 cycles and replays once, that STATUS bit 4 is clear from
   200 cycles after the error on, and that every flit reaches the crossbar
   once and in order.

Checks seen to fail
-------------------

Each check was seen to fail on a model with one rule broken on purpose.

.. list-table::
   :header-rows: 1

   * - model
     - rule broken
     - check that failed
   * - messages
     - no quiet time
     - allocator covers the partner's buffer
   * - messages
     - headers taken in start
     - acknowledgement outside the window
   * - messages
     - replay starts at A+2
     - replayed entry read while undefined
   * - messages
     - a credit return frees a pool slot at ``n_v = 1``
     - pool count above the pool
   * - messages
     - window 3 with sequence numbers modulo 3
     - acknowledgement outside the window
   * - pipeline
     - ``xb_tx_ready`` counts held flits only
     - replay buffer entry overwritten while held
   * - pipeline
     - no marker before a replay
     - replay buffer read and written in one cycle
   * - pipeline
     - replayed header takes the ack stored with the flit
     - ack loop longer than 23 cycles
   * - pipeline
     - no cancel of the younger flit
     - good in-sequence flit not written
   * - pipeline
     - ack loop limit set to 19
     - ack loop longer than 23 cycles (limit 19)
   * - messages
     - a duplicate counts as a loss, and only an accepted flit ends a wait
     - one replay request per fault (8,077 states)
   * - messages
     - the same, with that invariant left out
     - every flit forwarded or counted once faults stop (a receiver left
       waiting, found after 318 s, outside ``make model``)
   * - pipeline
     - a duplicate counts as a loss, and only an accepted flit ends a wait,
       at both ends
     - one replay request per fault (3,883 states)
