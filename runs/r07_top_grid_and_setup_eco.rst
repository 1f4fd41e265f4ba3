Run 7: top grid for the bump feed, and setup in the ECO
=======================================================

The top was rebuilt from its floorplan with the denser grid that run 6
called for (commit e00adf3): M5, M6 and M7 straps at a 2.7 um pitch and
1.9 um M8 and M9 straps at 6.25 um.

Timing cost of the grid
-----------------------

The M6 straps now take about twice the band's tracks. Setup on the global
routes read -260.7 ps before repair and -81.6 ps after it, against +18.5 ps
in run 6, and the routed top read -11.67 ps at SS on one endpoint with 200
pins over the slew limit less 5%::

    ECO: before  func   slow      -11.67     1     11.16     0      0.00
    ECO: before  func   fast      250.23     0      1.31     0      0.00
    ECO: 200 pins over 304 ps

The global router ended with 17 gcell edges over their adjusted capacity
before repair and 905 after it, all with free tracks, and the detailed
router with no marker.

ECO
---

The ECO gained a setup step that swaps threshold voltage and sizes up cells
without adding or removing buffers, so that other nets keep their routes.
Its first version failed twice:

* Sizing for slew reached a cell that was not free to move, and
  legalization left an overlap, which the placement check refused. Only placed cells are sized
  now.
* After rerouting, 7 pins were over 320 ps again, because the new routes of
  the split nets differ from the estimate. The slew step now repeats on the
  extracted new wires, up to two more rounds.

.. list-table:: The routed top before and after the ECO (ps)
   :header-rows: 1

   * - mode and corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func SS
     - -11.67
     - +5.57
     - +11.16
     - +10.89
   * - func FF
     - +250.23
     - +250.23
     - +1.31
     - +3.04
   * - shift SS
     - +322.67
     - +322.67
     - +11.16
     - +10.89

The ECO sized or added 144 cells for slew in two rounds, swapped 2 cells
for setup and one buffer for hold, and left no pin over 320 ps and no
router marker.

Sign-off
--------

The whole sign-off run on this layout was stopped after 15 minutes, before
DRC, because its placement check failed::

    PASS  lock, size, structure, design, bench, equiv, crossings, coverage, gatesim (22 of 22)
    FAIL  placement    3 of 4 items passed
            fail legal: check_placement: region placement (26): lclk_delay_u_gate_enable_route_east_enable__DFF_P_49639, ...

The 26 cells are the delay buffers in front of the route table gates'
enable flip-flops, which run 6's fix had put in their gates' fences. The
router's own placement check passed the database. The installed OpenROAD,
reading the DEF back, failed it, and passed the same DEF once the route
table fences, which overlapped the gates' fences in the south strip, were
cut off above the strip. That change went into the floorplan (commit
931d144), and the top was built again for run 8.

Structure, crossings and gate-level simulation, which failed in run 6, all
passed here.
