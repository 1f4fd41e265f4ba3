Run 16: six link, crossbar and AHB-Lite faults mended, release 1.3
==================================================================

Simulation of release 1.2's RTL at the ports of ``taormina_icp`` and
``icp_port`` showed six faults: a stale ``init_ack`` in the init flit made at
``ctl_restart``, replay requests without end after one bad idle flit, a VC
slot left counted after a link start of a busy output, VCs of one input
served out of round-robin order, an AHB-Lite transfer lost in the first
cycle after HRESETn with ``hreadyout`` low in reset, and injection below
one beat per fclk cycle. The mends touch both levels, so this run builds
both anew from the sources, with release 1.2's reset change moved into them
from the ECO's patches (commit 7c637d9), and closes with ``make signoff``
from a clean checkout at commit 8a26442.

.. image:: r16_release_1_3_top_layout.png
   :alt: the routed top of release 1.3 after its ECO, without the supply grid
   :width: 100%

The picture is the routed top of the closing run after its ECO, as ``make
eco-top`` draws it.

The faults, shown first
-----------------------

Each mend came with a bench run, written from the interface, that fails on
release 1.2's RTL (commit 7c637d9's ``rtl/``, run with the new bench files)
and passes after the mend. The design review's "Findings during
implementation" gives each cause and mend.

.. list-table:: New runs on release 1.2's RTL and on release 1.3's
   :header-rows: 1

   * - run
     - release 1.2
     - release 1.3
   * - ``icp_port`` ``test=restart_init_ack``
     - fails: "init flit 1 cycles after ctl_link_init carries init_ack = 1
       within the quiet time"
     - passes, 54 link starts, 1,509 init flits checked
   * - ``icp_port`` ``test=idle_error_busy``
     - fails: 56 replay requests after one bad idle flit, the partner's new
       data down to 49% of line rate
     - passes, one request and one replay, 4 flits resent
   * - ``icp_port`` ``test=idle_error_quiet``
     - fails: 12 replay requests, STATUS bit 4 still set 2,996 cycles after
       the error
     - passes, one request, bit 4 last set 28 cycles after the error
   * - top ``test=restart_credit``
     - fails: 7 of 80 drains leave a credit counter off ``0C0000`` (for
       example ``0C0010``)
     - passes, 0 of 80
   * - top ``test=vc_turns``
     - fails: a VC 1 request of input 0 waits behind 125 VC 0 grants, and
       3,174 grants pass over an asking VC of their input
     - passes, 0 of 2,980 grants pass over an asking VC
   * - top ``test=reset_ahb_first_cycle``
     - fails 96 times: ``hreadyout`` 0 in reset, PORT_MAP reads
       0x76543210 after the write, the ID read returns 0
     - passes, 12 or 13 wait states at every phase
   * - top ``test=inject_rate``
     - fails: 0.9430 beats per fclk cycle
     - passes, 1.0000 beats per fclk cycle over 40,000 cycles

With the tightened AHB-Lite master model (``hready`` from an interconnect
model, IDLE driven from the start of HRESETn, and ``hreadyout`` checked in
reset in every run), seven of the earlier top runs fail on release 1.2's
RTL as well. The new runs stand in ``tb/bench_runs.txt`` and run in ``make
bench-runs``, since each level's design file holds the twelve runs that
sign-off takes. The protocol models got the new receive rule, and under the
old rule their new check fails (*Taormina-ICP protocol models*, finding 5).
``make model`` passed both models: ``link_messages`` 2,371,077 states in
98 s, ``link_pipeline`` 3,949,461 states in 152 s, on 2 threads.

Layout
------

Both levels were built from the sources with the stock stages and hooks of
release 1.1, which are unchanged. Synthesis of the partition read the clock
as missed by 25 ps by its layout estimate, as before. The flow's figures
after each level's ECO stage:

.. list-table:: Flow figures after the ECO stage (ps), release 1.2 and 1.3
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - partition func setup SS
     - +4.78 (1.1)
     - +3.90
   * - partition func hold FF
     - +0.67 (1.1)
     - +1.49
   * - top func setup SS
     - +57.56
     - +85.06
   * - top func hold FF
     - +5.50
     - +3.99
   * - top global route overflow (final congestion report)
     - 161 (1.1)
     - 59
   * - detailed router markers, both levels
     - 0
     - 0

The partition's figures for 1.2 are release 1.1's, since 1.2 did not change
the partition. Synthesis gives the top 30,357 cells with 7,809 registers,
against 30,249 and 7,652 for release 1.2's top RTL in an earlier build of
this session, and the placed top has 61,643 cells against 54,943, so the
difference comes from placement repair rather than from the new logic. The
eight flip-flops that release 1.2's ECO added are now scan flip-flops on the
top's chains.

Closing run
-----------

``make signoff`` ran from a clean clone of commit 8a26442 with an empty
build folder and an empty HOME, at 8 flow threads, in 3 hours 3 minutes, and
exited 0.

``signoff run signoff/icp_port.toml -j 6 --record``::

    SIGNOFF PASS icp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/taormina_icp.toml -j 11 --record``::

    SIGNOFF PASS taormina_icp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpt of the top's run::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.3702 % (at most 1.5), 8.63 mV at u_port3 (598.647, 59.913)
            drop/VSS: 1.4865 % (at most 1.5), 9.37 mV at u_port6 (1226.34, 59.273)
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed

The top's deck and routing checks took the longest, 138 and 156 minutes
into the run, beside the project's checks, which ran on 3 threads.

.. list-table:: Sign-off slack (ps), release 1.2 and release 1.3; TNS is 0 everywhere
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - partition, func setup SS
     - +4.78
     - +3.49
   * - partition, func setup FF
     - +75.85
     - +76.59
   * - partition, func hold SS
     - +6.83
     - +11.33
   * - partition, func hold FF
     - +0.67
     - +1.22
   * - partition, shift setup SS and FF
     - +556.84, +739.84
     - +549.04, +736.31
   * - top, func setup SS
     - +76.58
     - +78.16
   * - top, func setup FF
     - +257.44
     - +260.02
   * - top, func hold SS
     - +19.34
     - +14.76
   * - top, func hold FF
     - +5.35
     - +1.31
   * - top, shift setup SS and FF
     - +418.04, +665.97
     - +332.14, +610.28
   * - flat, func setup SS and FF
     - +56.39, +255.32
     - +71.64, +259.22
   * - flat, func hold SS and FF
     - +17.91, +5.59
     - +19.22, +4.05
   * - flat, shift setup SS and FF
     - +382.14, +634.58
     - +181.69, +528.78

Shift hold equals func hold at every level and corner. The partition's drop
is 0.434% on VDD (2.74 mV) and 0.353% on VSS (2.23 mV), and its power at SS
on ``test=workload`` 67.47 mW (1.2: 67.42 mW). At the top the drop at the worst partition pin is 1.37% on VDD (8.63 mV,
``u_port3``) and 1.49% on VSS (9.37 mV, ``u_port6``), so the sums at a
partition pin are 11.37 mV (1.80%) and 11.60 mV (1.84%) against 2%. The
top's power at SS on ``test=workload`` is 665.5 mW (1.2: 659.7 mW), and the
slowest port carries 997.5 data beats per 1,000 cycles.

The top's hold at FF fell from +5.35 to +1.31 ps in sign-off (+3.99 ps in
the flow's own extraction), and flat timing reads +4.05 ps across the
partitions. It stays positive, with less margin than release 1.2.

The mutant checks caught 28 of 30 at the partition and 18 of 20 in control
logic (lines and branches 100%), and 29 of 30 and 18 of 20 in control logic (lines 99.87%, branches 99.54%) at the top. Three of
the partition's survivors are those that the design review has listed since
release 1.1. The fourth is the new receive rule's gap term, which no
partition run reached, since every run that loses a flit also sends an idle
flit or a bad CRC soon after. ``icp_port`` bench ``test=gap_loss`` (commit
3f9fc03, after the closing run) loses a new data flit whole in a stream at
full rate, and with the survivor applied the replay request comes after 167
cycles against 63, which fails the run. At the top, two survivors lie in
one port's transmit buffer and only let a replay begin ahead of a flit
already on its way from the crossbar. The partition bench's
``test=replay_order`` kills each of them, applied to every port in a copy of
the tree, while the top's twelve runs never meet the case. The design
review lists them.

The project's checks all passed: flat timing (table above), the clock
reports, SLVT share (8.7% partition, 16.6% top, 10.3% block), the power ratio
(7.322 mW in SLEEP against 306.478 mW at full load, 2.39%; GATED is in the
next section), scan
shift through 4 and 35 chains, the four-state check, the floorplan checks,
``make bench-runs`` (37 runs, ``test=reset_short`` failing as listed) and
every fault check.

.. list-table:: Clock reports of the closing run (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - lclk insertion and skew over the block
     - 537.0, 49.4
     - 335.7, 61.5
   * - spread of the 8 partition lclk pins
     - 5.5
     - 4.8
   * - rxclk insertion and skew, worst port
     - 191.0, 5.3
     - 104.5, 6.5
   * - fclk insertion and skew
     - 170.6, 7.1
     - 94.0, 8.0

``make release-signoff`` was started on the closing run's databases and
stopped after a few minutes, unfinished, because at this run's pace (the
top's deck check alone took over two hours) it could not end before the
release had to be recorded. Release 1.3's release bars are therefore not
run. ``make handoff`` then wrote every view of both levels from the
closing run's databases in 2 minutes 44 seconds (``HANDOFF PASS``).

CI
--

``make ci`` runs ``make bench-runs`` and ``make check-faults-bench`` in place
of the ECO's bench scripts. ``.ci/run`` passed on a clean clone of commit
539fb33 with an empty HOME in 14 minutes 47 seconds, alone on the machine.

Power in GATED
--------------

The requirement's drained and gated state is GATED: the eight partition
gates are closed, and the control, center and route table regions keep
running for the reload. The closing run's power check measured SLEEP only,
where the center and route table gates are closed too, and so left out about
6,000 register bits on a running lclk and their clock tree. ``test=sleep``
now idles 3,000 cycles in GATED before it enters SLEEP, with a window of its
own, and ``make check-power-ratio`` judges GATED against 15% and gives SLEEP
beside it. It ran at commit 7bbeb47, after the closing run, on the closing
run's final netlists and parasitics (the same files, by hash, in the working
build), not within ``make signoff``:

.. list-table:: Standard-cell power at TT on the final netlists (mW)
   :header-rows: 1

   * - window
     - top
     - eight partitions
     - block
     - share of full load
   * - workload (full load)
     - 88.226
     - 218.251
     - 306.478
     - 100%
   * - GATED
     - 18.514
     - 2.027
     - 20.542
     - 6.70%
   * - SLEEP
     - 5.294
     - 2.023
     - 7.317
     - 2.39%

::

    POWER RATIO PASS: drained and gated standard cells (GATED) 20.542 mW against 306.478 mW at full load, 6.70%, and 2.39% in SLEEP (limit 15%)

Of the 18.5 mW at the top in GATED, 7.2 mW is its clock tree, which keeps
running in the center and route table regions. ``make check-faults-power``
refused its five faults with the GATED window in place.

What went unchecked
-------------------

- The new runs are zero-delay RTL runs outside sign-off's twelve runs a
  level, so sign-off's gate-level simulation and mutant checks do not run
  them. ``test=gap_loss`` came after the closing run and is not part of its
  ``make bench-runs``.
- No run repeats, at the top, the restart of every chip in which the stale
  ``init_ack`` lost flits. ``test=inject_rate`` writes no route table entry
  while it runs.
- The allocator's hold-off bound (15 cycles of ``xb_tx_ready`` at 0) rests
  on a probe: over 11 top runs and all 8 ports, a marker or the flits ahead
  held ``xb_tx_ready`` at 0 for 8 cycles at most.
- After HRESETn is asserted, ``hreadyout`` is 1 from the second fclk edge,
  and from the fourth at power-up, by reasoning about the synchronous
  reset; the bench does not judge the power-up reset.
- ``test=reset_short`` stays a listed miss (design review row 33), and row
  34 stays open by reasoning.
- The drop and power figures through the SRAMs rest on typical-only views.
