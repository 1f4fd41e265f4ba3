Run 15: the reset ECO signed off, release 1.2
=============================================

Release 1.1's fabric FIFOs and AHB-Lite bridge took an asynchronously
asserted reset as a synchronous reset on their read sides, so a reset
asserted close to a clock edge could split across one register group (the
design review's rows on the fabric FIFOs' read side, the egress FIFO's
``read_alive`` and the AHB-Lite fclk side). Release 1.2 fixes them by a
functional ECO on 1.1's routed top (run 14 gives the stage), and this run
gives the ECO its whole sign-off, the project's checks, the release bars and
the hand-off views, and closes with ``make signoff`` from a clean checkout.

.. image:: r15_release_1_2_top_layout.png
   :alt: the routed top of release 1.2 after the reset ECO, without the supply grid
   :width: 100%

The picture is the routed top after the reset ECO, as ``make eco1-top``
draws it. The 21 new cells lie within 0.81 um of the cells that they serve
and cannot be told apart at this scale.

The fault, shown first
----------------------

``make eco1-fault`` runs the top bench's ``test=reset_split_fault`` on the
frozen RTL, first without and then with its planted split (a group of
registers that takes a reset one clock edge late, as a late asynchronous
assertion does, planted by ``tb/icp_reset_split.sv``):

- without the plant every part passes (0 failures in each of the six parts),
  since zero-delay simulation cannot split a reset;
- with it, the three parts where the ECO applies fail and the three that the
  review found harmless pass:

  - ``fabric_ingress``: 2 failures and the injection path's slot assertion
    32 times, the first a flit of flow 65 that leaves on port 1 under
    another flit's route;
  - ``link_ahb``: 3 failures, an ID read that returns 0x76543210;
  - ``link_fabric_out``: 217 failures, from beat 5 of flow 65 flit 349
    replaced by beat 6, after which every flit on the fabric is misframed;
  - ``rx``, ``fabric_eject``, ``link_fabric_in``: 0 failures.

``make eco1-bench`` runs every partition and top run, the split run and the
reset review's runs (``reset_first_access``, ``reset_overlap``,
``reset_meta``, ``reset_stopped_clock``, ``reset_short``) on the patched
RTL, 30 runs in 57 s: 29 pass, and ``test=reset_short`` fails as the design
review's row 33 lists it (the lookup slot assertion in part ``link`` and
unknown route lookups in part ``fabric_pin``, for resets shorter than the
interface's minimum). The script reports that run as a listed miss and
fails if it passes. On the frozen RTL the same script fails 3 of 30 runs
(``reset_split_fault``, ``reset_meta``, ``reset_stopped_clock``) besides the
listed miss. ``make check-faults-eco1`` refused its three faults (the
planted split on the patched RTL, every run on the frozen RTL, and a
passing run listed as a miss). Both now run in CI.

The ECO
-------

As in run 14, and rebuilt in this run's build folder:

- reference: the patched top synthesized with 8 registers more than
  release 1.1 (``meta`` and ``q`` of ``u_ingress.u_read_reset_sync``,
  ``u_egress.u_read_reset_sync``, ``u_ahb.u_fclk_side`` and
  ``u_ahb.u_lclk_side``), 30,255 cells as sign-off counts them;
- edit stage (``flow/scripts/reset_eco.tcl``), every start cell locked:
  21 cells added (8 ``DFFHQNx1`` flip-flops, 13 inverters and AND or OR
  gates), placed 0.00 to 0.81 um from the cells that they serve; 35 nets
  rerouted incrementally, with 0 router markers;
- repair stage (the top's ECO script on the edited database): no slew,
  setup or hold miss, nothing changed.

Sign-off's ``frozen`` check against release 1.1's routed DEF: ports, pins,
pin order, outline and placement unchanged (0 changes each);
``cells_added`` 21, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 36, against the goals of at most 40
cells added and 80 nets rerouted.

Timing before and after
-----------------------

.. list-table:: Top slack (ps), release 1.1 and release 1.2; TNS is 0 everywhere
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - sign-off, func setup SS
     - +76.51
     - +76.58
   * - sign-off, func setup FF
     - +257.52
     - +257.44
   * - sign-off, func hold SS
     - +19.34
     - +19.34
   * - sign-off, func hold FF
     - +5.39
     - +5.35
   * - sign-off, shift setup SS
     - +418.19
     - +418.04
   * - sign-off, shift setup FF
     - +666.06
     - +665.97
   * - flow extraction, func setup SS
     - +57.54
     - +57.56
   * - flow extraction, func setup FF
     - +254.74
     - +255.30
   * - flow extraction, hold SS and FF
     - +20.54, +5.46
     - +20.54, +5.50
   * - flow extraction, shift setup SS and FF
     - +405.06, +660.75
     - +405.57, +660.88
   * - flat, func setup SS and FF
     - +56.39, +254.71
     - +56.39, +255.32
   * - flat, func hold SS and FF
     - +17.91, +5.59
     - +17.91, +5.59
   * - flat, shift setup SS and FF
     - +382.14, +634.58
     - +382.14, +634.58

Release 1.1's sign-off and flat figures are from run 13's closing run. Shift
hold equals func hold at every level and corner. The new reset paths are
timed as recovery: the worst at SS is 469.8 ps, from ``lrst_n`` to
``u_egress.u_write_reset.rst_n_out``.

Whole sign-off in the working build
-----------------------------------

At commit 8f260f1 (``make signoff-port``, then ``make signoff-eco1`` at 11
jobs beside the project's checks at 3 threads, then ``make handoff``):

- ``signoff run signoff/icp_port.toml -j 6 --record``: ``SIGNOFF PASS``,
  28 checks, 11 minutes;
- ``signoff run signoff/taormina_icp_eco1.toml -j 11 --record``:
  ``SIGNOFF PASS taormina_icp_eco1: 30 passed; not applicable: antenna,
  rebuilt, faults, record``, 72 minutes. A first start stopped in ``design``
  (14 bench runs against sign-off's twelve), since the ECO's design file
  added two review runs; they now run only in ``make eco1-bench``.

Excerpt of the top's run::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  crossings    7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.3676 % (at most 1.5), 8.62 mV at u_port3 (598.647, 59.913)
            drop/VSS: 1.4841 % (at most 1.5), 9.35 mV at u_port6 (1226.34, 59.273)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
            cells_added: 21 (at most 40)
            nets_rerouted: 36 (at most 80)

Power at SS on ``test=workload`` is 659.7 mW (release 1.1: 659.68 mW). The
mutant check caught 29 of 30 and 18 of 20 in control logic, with lines at
99.87% and branches at 99.52% on the patched RTL.

The project's checks on release 1.2 (``make signoff-scripts``, 18 minutes,
3 threads) all passed: the clock reports of the ECO's top (lclk insertion
527.8 ps and skew 41.5 ps at SS, fclk 163.7 and 11.8 ps), the floorplan and
scan checks, the scan shift through all 35 chains of the block, the
four-state check on the patched RTL and the ECO's reference netlist, the
SLVT share, flat timing, the power ratio (7.271 mW drained and gated
against 298.527 mW, 2.44%, limit 15%), the ECO bench, and every fault
check. ``make handoff`` wrote every view of both levels from the ECO's
databases in 69 seconds (``HANDOFF PASS``).

Closing run
-----------

``make signoff`` ran from a clean clone of commit 1d71a63 with an empty
build folder and an empty HOME, at 8 flow threads, in 1 hour 30 minutes,
and exited 0. It rebuilt release 1.1 at both levels (the top's ECO script
again reads +57.54 ps setup at SS and +5.46 ps hold at FF), made the reset
ECO (the same 21 cells and the same flow figures as above), signed off both
levels and ran the project's checks. An earlier start at commit 3bfc17c
stopped within three minutes, before any sign-off: the ECO's stage named
release 1.1's top database, which had no rule of its own in an empty build
folder; commit 1d71a63 gives it one.

``signoff run signoff/icp_port.toml -j 6 --record``::

    SIGNOFF PASS icp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is release 1.1's, and every figure repeats: setup +4.78 ps
at SS and +75.85 ps at FF, hold +6.83 ps and +0.67 ps, shift setup
+556.84 ps and +739.84 ps, 67.42 mW at SS, drop 0.430% on VDD and 0.397% on
VSS.

``signoff run signoff/taormina_icp_eco1.toml -j 11 --record``::

    SIGNOFF PASS taormina_icp_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

with the same figures as the run in the working build: the slack of the
table above, drop 1.37% on VDD (8.62 mV at ``u_port3``) and 1.48% on VSS
(9.35 mV at ``u_port6``), 659.7 mW at SS, ``cells_added`` 21,
``cells_moved`` 0 and ``nets_rerouted`` 36. Its deck and routing checks
took the longest, 67 and 77 minutes into the run.

The project's checks on release 1.2 all passed, with the figures above:
flat timing, clock reports (lclk insertion and skew 527.8 and 41.5 ps at
SS, 340.5 and 70.0 ps at FF; partition lclk pins within 4.0 ps; rxclk at
most 199.6 and 5.7 ps; fclk 163.7 and 11.8 ps at SS, 89.7 and 9.7 ps at
FF), SLVT share (9.1% partition, 16.3% top, 10.4% block), power ratio
2.44%, scan shift through 4 and 35 chains, the four-state check, the
floorplan checks, the ECO bench with its listed miss, and every fault check.

Release runs and hand-off
-------------------------

In the clean clone, after the closing run had recorded its figures,
``make release-signoff SIGNOFF_JOBS=14`` ran ``signoff run --release`` on
the partition and on the ECO's top, each into a folder of its own, in 81
minutes together, and exited 0::

    SIGNOFF PASS icp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS taormina_icp_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Each compared its figures with those that the closing run had recorded
(``record``: 17 of 17 at the partition, 20 of 20 at the top), and nothing
stood open in ``signoff/pending``. ``make handoff`` then wrote every view of
both levels from the closing run's databases, the top's after the reset
ECO, in 1 minute 14 seconds (``HANDOFF PASS``).

CI
--

``make ci`` now also runs ``make eco1-bench`` and ``make check-faults-eco1``
(57 s and 108 s in the working build). ``.ci/run`` passed on a clean clone
of commit 8e577b4 with an empty HOME in 10 minutes 39 seconds, alone on the
machine.

What went unchecked
-------------------

- The 8 new flip-flops are plain flops on no scan chain, like the reset
  synchronizers' own flops, so scan reaches no stuck-at fault on them.
- The reset review's runs (``reset_meta``, ``reset_stopped_clock``,
  ``reset_first_access``, ``reset_overlap``, ``reset_short``) and the split
  run are zero-delay RTL runs; sign-off's gate-level simulation runs the
  twelve runs of the design file on the ECO's netlists, not these.
- No run resolves the new release gate's synchronizer stage late (design
  review row 36); the case is covered by reasoning only.
- Sign-off does not judge reset-domain crossings beyond its ``crossings``
  check; the split is shown by the planted bench run only.
- ``test=reset_short`` (resets shorter than the interface's minimum) stays a
  listed miss on both RTLs (row 33), and row 34 (an AHB-Lite write cut by
  ``frst_n``) stays open by reasoning.
- The drop and power figures through the SRAMs rest on typical-only views,
  as in release 1.1.
