Run 5: partition grid and repair margins
========================================

The partition was rebuilt from its floorplan with two changes, and signed
off again on its ECO database (``signoff run signoff/icp_port.toml``, commit
15ff802).

Static drop
-----------

Run 4 missed the partition's 0.5% share by 0.02 points. The worst cells lay
on one rail, the first above each replay memory::

    fail drop/VDD: 0.52 % (at most 0.5), 3.64 mV at clkbuf_4_14__f_lclk (120.852, 74.25)

Along that rail the voltage was flat over the memory's width and rose
steeply only beyond its east edge, so the rail had no via to the straps
above the memory. The memories' grid had a 2 um halo, the same as the
rows' cut, and the core's M5 straps stopped at the halo, just short of the
first rail beyond the cut. The router's grid step warned that the rails beside each replay memory had
no via up over two pitches of the straps.

The memories' grid now has a 1 um halo above and below, so the core's
straps reach that rail, and the warning is gone. The strap pitch was not
changed.

Setup margin
------------

Repaired to zero slack, the routed partition ended 0.14 ps short at SS
before its ECO. The flow now keeps 15 ps of setup in hand, and 10 ps of
hold as before. With the margin the routed partition had 209 hold misses
at FF down to -7.9 ps, which the ECO mended by swapping 213 buffers and
adding one delay cell.

.. list-table:: The flow's slack on the routed partition (ps), before and after the ECO
   :header-rows: 1

   * - mode and corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func SS
     - +21.9
     - +5.4
     - -6.5
     - +9.5
   * - func TT
     - +59.8
     - +52.5
     - -5.7
     - +5.5
   * - func FF
     - +80.0
     - +78.4
     - -7.9
     - +1.9

The global router ended with a total overflow of 4 (one track on four
edges), as in run 2, and the detailed router with no marker. The partition
holds 32,980 cells besides fill and taps, at 53.6% utilization after
placement.

Sign-off
--------

``SIGNOFF FAIL`` with 26 checks passed. The drop is now 0.43% (2.98 mV)
and the ``ir`` item fails only because ``signoff/pending`` still listed it,
so the row was removed. ``record`` failed because the run was made without
``--record`` and its power, 72.0 mW, differs from the 70.4 mW recorded in
run 4.

A second whole run on the same database, with the row removed and with
``--record``, ended ``SIGNOFF PASS icp_port: 27 passed`` (started at commit
b0b3205, 20.5 minutes on 6 threads), and its figures are in
``runs/signoff.csv``::

    figures: bench_link_beats_per_kcycle=999 synth_cells=26229 die_area_um2=15290 core_area_um2=14751
    cell_area_um2=5222.1 wire_length_um=2.4299e+05 power_mw=72.009 period_ns=0.9033 setup_slack_ns=0.006335
    hold_slack_ns=0.000611 timed_endpoints=29584
    SIGNOFF PASS icp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures, run 4 and run 5
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - static drop on VDD
     - 0.52%
     - 0.43%
   * - setup slack, worst (func SS)
     - +0.66 ps
     - +6.3 ps
   * - hold slack, worst (func FF)
     - +1.71 ps
     - +0.61 ps
   * - power on the partition workload
     - 70.4 mW
     - 72.0 mW (45.8 mW in the memories)
   * - signal wire
     - 243,515 um
     - 242,985 um
   * - lines and branches covered
     - 99.3% and 99.4%
     - 100% and 100%
   * - mutants caught
     - 90%, 75% in control logic
     - 93%, 85% in control logic

The figures through the memories rest on their typical-only views and are
estimates.
