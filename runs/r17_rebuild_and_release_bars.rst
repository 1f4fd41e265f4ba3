Run 17: release 1.3's design rebuilt at commit 3a8352b, whole sign-off and release bars
=======================================================================================

Commit 3a8352b differs from release 1.3 (commit 8a26442) in its benches,
checks and documents only: ``test=sleep`` idles in GATED before SLEEP and
``make check-power-ratio`` judges GATED (commit 7bbeb47), the partition
bench has ``test=gap_loss`` (commit 3f9fc03), and the documents changed.
``rtl/``, ``constraints/``, ``flow/``, ``designs/`` and ``signoff/`` are the
same as at 8a26442 (``git diff --stat 8a26442 3a8352b``). This run builds
both levels again on a machine whose build cache was empty, gives each its
whole sign-off with the GATED power check inside ``make signoff``, and then
runs the release bars on the same databases.

.. image:: r16_release_1_3_top_layout.png
   :alt: the routed top after its ECO, without the supply grid
   :width: 100%

The routed top's picture that ``make eco-top`` drew in this run is the same
file, byte for byte (``cmp``), as run 16's, so the record shows run 16's.

Closing run
-----------

``make signoff`` ran from a clean clone of commit 3a8352b with an empty
build folder and an empty HOME, at 8 flow threads, and exited 0 after
1 hour 37 minutes; its largest process held 29.5 GB.

``signoff run signoff/icp_port.toml -j 6 --record``::

    SIGNOFF PASS icp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/taormina_icp.toml -j 11 --record``::

    SIGNOFF PASS taormina_icp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every sign-off figure of both levels equals run 16's: setup, hold and shift
slack at every corner, drop, power, cell counts, areas, wire length, router
markers (0), mutants and coverage. The only change to ``runs/signoff.csv``
is the top's bench windows of ``test=sleep`` (GATED 1,716 to 4,424 ns, new,
and SLEEP 4,480 to 7,188 ns, in place of 1,764 to 4,472 ns), which commit
7bbeb47 moved.

.. list-table:: Sign-off figures of run 17 (ps unless named), equal to run 16's
   :header-rows: 1

   * - figure
     - icp_port
     - taormina_icp
   * - func setup SS, FF
     - +3.49, +76.59
     - +78.16, +260.02
   * - func hold SS, FF
     - +11.33, +1.22
     - +14.76, +1.31
   * - shift setup SS, FF
     - +549.04, +736.31
     - +332.14, +610.28
   * - drop, worst rail
     - 0.434% (2.74 mV)
     - 1.49% (9.37 mV, VSS at ``u_port6``)
   * - power at SS on ``test=workload``
     - 67.47 mW
     - 665.5 mW
   * - global route overflow, router markers
     - 3, 0
     - 59, 0
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

The project's checks passed: flat timing (func setup +71.64 ps at SS and
+259.22 at FF, hold +19.22 and +4.05, shift setup +181.69 and +528.78), the
clock reports (lclk insertion 537.0 ps and skew 49.4 ps over the block at
SS, rxclk at most 191.0 and 5.3, fclk 170.6 and 7.1), the SLVT share, scan
shift through 4 and 35 chains, the four-state check, the floorplan checks,
``make bench-runs`` (38 runs, ``test=reset_short`` failing as listed) and
every fault check. The power check now ran inside ``make signoff``::

    POWER RATIO PASS: drained and gated standard cells (GATED) 20.542 mW against 306.478 mW at full load, 6.70%, and 2.39% in SLEEP (limit 15%)

These are the figures that commit 7bbeb47 measured after run 16, on run
16's files.

Release bars
------------

``make release-signoff SIGNOFF_JOBS=12`` then ran ``signoff run --release``
on the same databases, after ``runs/signoff.csv`` held the run's figures.

``signoff run signoff/icp_port.toml -j 12 --release``::

    SIGNOFF PASS icp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/taormina_icp.toml -j 12 --release``::

    SIGNOFF PASS taormina_icp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two runs took 1 hour 31 minutes; the top's routing and deck checks were
the longest (83 and 63 minutes). The record check compared 17 figures of the
partition and 22 of the top with ``runs/signoff.csv``, and nothing stood in
``signoff/pending``.

``make handoff`` then wrote every view of both levels from the same
databases in 1 minute 12 seconds (``HANDOFF PASS``).

What this run does not show
---------------------------

- It changes no design file, so it mends nothing that run 16's record lists
  as unchecked or open: design review rows 33 and 34, the top's two mutant
  survivors, the hold-off bound resting on a probe, the top hold at FF of
  +1.31 ps and the rest stand as run 16's record gives them.
