Run 14: the reset ECO's stage on release 1.1's routed top
=========================================================

What was run
------------

On commit 07a4075 and its successor, in a build folder emptied for the run:

- ``make eco-top`` rebuilt release 1.1 from the frozen sources (both levels to
  GDS with their ECOs). The top's ECO script reads +57.54 ps setup at SS and
  +5.46 ps hold at FF in the flow's extraction, the figures of run 13's
  closing run, so the rebuilt start database is release 1.1's.
- ``make eco1-synth`` synthesized the patched RTL (``eco/eco1-rtl.patch``
  applied to a copy) as the ECO's reference netlist: 30,271 cells before the
  patch, 8 registers more after it (the new synchronizers' ``meta`` and
  ``q`` of ``u_ingress.u_read_reset_sync``, ``u_egress.u_read_reset_sync``,
  ``u_ahb.u_fclk_side`` and ``u_ahb.u_lclk_side``).
- The edit stage (``flow/scripts/reset_eco.tcl``) and the repair stage (the
  top's ECO script) of ``make eco1-top``, then the GDS merge and the picture.

Edit stage
----------

- 21 cells added: 8 flip-flops (``DFFHQNx1``, named as the reference's
  registers), 10 inverters and gates of the four synchronizers and of the
  read_back enables (``INVx1``, ``AND2x2``, ``OR2x2``), 2 release gates
  (``AND2x2``) on the write reset synchronizers' reset pins, and the read_back
  enable gates. Every start cell was locked; the new cells were legalized
  0.00 to 0.81 um from the cells that they serve (``edits.txt``).
- 35 nets rerouted, among them the four leaf clock nets that take the new
  flops and the shared ``frst_n & lrst_n`` net; the router ended with 0
  markers.
- Loads moved behind the new synchronizers: ``u_ingress`` 1 (a repair buffer
  that feeds the whole read side), ``u_egress`` 2, ``u_ahb`` fclk side and
  lclk side as the frozen netlist had them; the lclk handshake back to fclk
  keeps ``unit_lclk_n`` at one AND input, as the patch says.

Repair stage and timing (flow extraction, ps)
---------------------------------------------

The repair stage found no slew, setup or hold miss and changed nothing.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.1
     - setup ECO
     - hold 1.1
     - hold ECO
   * - func, SS
     - +57.54
     - +57.56
     - +20.54
     - +20.54
   * - func, FF
     - +254.74
     - +255.30
     - +5.46
     - +5.50
   * - shift, SS
     - +405.06
     - +405.57
     - +20.54
     - +20.54
   * - shift, FF
     - +660.75
     - +660.88
     - +5.46
     - +5.50

Sign-off checks run on the ECO's top (``signoff/taormina_icp_eco1.toml``)
-------------------------------------------------------------------------

Each with ``--only`` and an output folder of its own; none is a whole run.

- ``equiv``: PASS, 6 of 6 items, 55 s: the edited layout's netlist is
  equivalent to the patched RTL's reference netlist (compared with
  ``scan_en = 0``; scan outputs not compared).
- ``structure``: PASS, 7 of 7 items.
- ``crossings``: PASS, 7 of 7 items, with the read sides' reset
  synchronizer outputs added to the reset entry (they now reach the write
  sides' reset synchronizers through the release gates).
- ``frozen``: PASS, 5 of 5 items (ports, pins, pin order, outline,
  placement), 319 s: cells_added 21, cells_removed 0, cells_resized 0,
  cells_moved 0, nets_rerouted 36. A first run had stopped, as sign-off's
  reader refused the start database's schema (0.139 against its 0.129); the
  start is the DEF of 1.1's routed top.
- ``slack``: PASS, 42 of 42 items, 621 s. Sign-off's slack on the ECO's top
  (ps), with release 1.1's from run 13's closing run in brackets: func setup
  +76.58 SS (+76.51), +257.44 FF (+257.52); hold +19.34 SS (+19.34),
  +5.35 FF (+5.39); shift setup +418.04 SS (+418.19), +665.97 FF (+666.06).

Not done
--------

- No whole sign-off run of the ECO configuration, so no verdict; no
  ``--release`` run and no hand-off views from the ECO's databases.
- ``make signoff`` still builds and signs off release 1.1 only;
  ``make signoff-eco1`` runs the ECO's sign-off on its own.
- CI does not run the patched bench yet.
- The 8 new flip-flops are plain flops on no scan chain, like the reset
  synchronizers' own flops: stuck-at faults on them are not reached by scan.

The picture of the ECO's top is ``r14_eco1_top_layout.png``.
