Runs
====

Each row is one run of the flow on one level. WNS and TNS are setup slack at
SS and hold is the worst hold slack at FF, in ps. Overflow is the global
router's, and DRC counts the detailed router's markers. Area is the core
area in um2. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - icp_port
     - 1ff568d
     - global placement
     - -7.3
     - -13.6
     - -0.9
     - -
     - -
     - 14,751
     - r01_trial_placement
   * - 1
     - taormina_icp
     - 1ff568d
     - global placement
     - -231.6
     - -18,134.8
     - -5.9
     - -
     - -
     - 315,781
     - r01_trial_placement
   * - 2
     - icp_port
     - 4bfe264
     - detailed route, GDS
     - +0.6 (sign-off)
     - 0
     - -13.5 (sign-off, SS)
     - 4
     - 0
     - 14,756
     - r02_placement_repair_and_partition_route
   * - 2
     - taormina_icp
     - 4bfe264
     - placement with repair
     - -32.7
     - -193.9
     - -
     - -
     - -
     - 315,872
     - r02_placement_repair_and_partition_route
   * - 3
     - taormina_icp
     - 1308c94
     - detailed route, GDS
     - +17.7
     - 0
     - +0.4
     - 67 edges, 1 track each
     - 0
     - 315,872
     - r03_top_trunk_and_route
   * - 4
     - icp_port
     - ee1222b
     - sign-off after the hold ECO
     - +0.66
     - 0
     - +1.71
     - 4
     - 0
     - 14,751
     - r04_partition_signoff
   * - 5
     - icp_port
     - 15ff802
     - sign-off after the hold ECO
     - +6.3
     - 0
     - +0.61
     - 4
     - 0
     - 14,751
     - r05_partition_grid_and_margins
   * - 6
     - taormina_icp
     - c05c4aa
     - ECO, whole sign-off stopped during DRC
     - +25.2
     - 0
     - +6.5
     - 1,402 edges, 1 track each
     - 0
     - 315,781
     - r06_top_eco_and_first_whole_signoff
   * - 7
     - taormina_icp
     - e00adf3
     - ECO, whole sign-off stopped at placement
     - +5.6
     - 0
     - +3.0
     - 905 edges, 1 track each
     - 0
     - 315,781
     - r07_top_grid_and_setup_eco
   * - 8
     - taormina_icp
     - 1b268cb
     - ECO, whole sign-off (see record)
     - +116.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 207 edges, 1 track each
     - 0
     - 315,781
     - r08_top_fences_and_whole_signoff
   * - 9
     - taormina_icp
     - 4a2a6e6
     - ECO, whole sign-off (see record)
     - +6.6 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 89 edges, 91 tracks
     - 0
     - 315,781
     - r09_top_clock_roots_and_memory_grid
   * - 10
     - icp_port
     - 72bc7ae
     - rebuilt, whole sign-off (``SIGNOFF PASS``)
     - +6.3 (sign-off)
     - 0
     - +0.61 (sign-off)
     - 4
     - 0
     - 14,751
     - r10_rebuild_and_whole_signoff
   * - 10
     - taormina_icp
     - 72bc7ae
     - rebuilt, whole sign-off (fails the drop share)
     - +6.6 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 89 edges, 91 tracks
     - 0
     - 315,781
     - r10_rebuild_and_whole_signoff
   * - 11
     - icp_port
     - ee3de56
     - ECO, whole sign-off (fails its drop share)
     - +3.1 (sign-off)
     - 0
     - +0.45 (sign-off)
     - 5
     - 0
     - 14,783
     - r11_vc_slot_fix_and_partition_supply_pins
   * - 11
     - taormina_icp
     - ee3de56
     - ECO, stopped on a setup miss
     - -11.5
     - -11.5
     - +7.24
     - 2,881 (M4 1,906, M2 518, M6 400)
     - 0
     - 316,327
     - r11_vc_slot_fix_and_partition_supply_pins
   * - 12 A
     - taormina_icp
     - d794bbe
     - ECO, stopped on a setup miss and 38 router markers
     - -11.1
     - -11.1
     - +5.23
     - 48 edges, 52 tracks
     - 38
     - 316,327
     - r12_layer_split_drop_and_closing_run
   * - 12 C
     - taormina_icp
     - 176f99c
     - ECO, GDS
     - +67.5
     - 0
     - +3.13
     - 1,292 edges, 1,323 tracks
     - 0
     - 316,327
     - r12_layer_split_drop_and_closing_run
   * - 12
     - icp_port
     - 1cabc53
     - closing run, whole sign-off
     - +4.78 (sign-off)
     - 0
     - +0.67 (sign-off)
     - 6
     - 0
     - 14,783
     - r12_layer_split_drop_and_closing_run
   * - 12
     - taormina_icp
     - 1cabc53
     - closing run, whole sign-off (open on its drop share)
     - +66.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 115 edges, 117 tracks
     - 0
     - 316,327
     - r12_layer_split_drop_and_closing_run
   * - 13
     - taormina_icp
     - 4d37aa0
     - run 12's layout with the fabric FIFO memories' grid rebuilt, drop
       model only (estimate)
     -
     -
     -
     -
     -
     -
     - r13_memory_grid_and_release_1_1
   * - 13
     - icp_port
     - 85d3ffe
     - closing run, whole sign-off
     - +4.78 (sign-off)
     - 0
     - +0.67 (sign-off)
     - 6
     - 0
     - 14,783
     - r13_memory_grid_and_release_1_1
   * - 13
     - taormina_icp
     - 85d3ffe
     - closing run, whole sign-off
     - +76.5 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 154 edges, 161 tracks
     - 0
     - 316,327
     - r13_memory_grid_and_release_1_1
   * - 14
     - taormina_icp
     - 3cf0a05
     - reset ECO's edit and repair stages on release 1.1's routed top,
       sign-off checks in runs of their own
     - +76.6 (sign-off)
     - 0
     - +5.35 (sign-off)
     - -
     - 0
     - 316,327
     - r14_reset_eco_stage
   * - 15
     - icp_port
     - 1d71a63
     - closing run of release 1.2, whole sign-off (the partition as in
       release 1.1)
     - +4.78 (sign-off)
     - 0
     - +0.67 (sign-off)
     - -
     - 0
     - 14,783
     - r15_release_1_2
   * - 15
     - taormina_icp
     - 1d71a63
     - closing run of release 1.2, reset ECO, whole sign-off
     - +76.6 (sign-off)
     - 0
     - +5.35 (sign-off)
     - -
     - 0
     - 316,327
     - r15_release_1_2
   * - 16
     - icp_port
     - 8a26442
     - closing run of release 1.3, new build, whole sign-off
     - +3.49 (sign-off)
     - 0
     - +1.22 (sign-off)
     - 3 tracks on 3 edges
     - 0
     - 14,783
     - r16_release_1_3
   * - 16
     - taormina_icp
     - 8a26442
     - closing run of release 1.3, new build, whole sign-off
     - +78.2 (sign-off)
     - 0
     - +1.31 (sign-off)
     - 59
     - 0
     - 316,327
     - r16_release_1_3
   * - 17
     - icp_port
     - 3a8352b
     - release 1.3's design rebuilt, whole sign-off and release bars
     - +3.49 (sign-off)
     - 0
     - +1.22 (sign-off)
     - 3 tracks on 3 edges
     - 0
     - 14,783
     - r17_rebuild_and_release_bars
   * - 17
     - taormina_icp
     - 3a8352b
     - release 1.3's design rebuilt, whole sign-off and release bars
     - +78.2 (sign-off)
     - 0
     - +1.31 (sign-off)
     - 59
     - 0
     - 316,327
     - r17_rebuild_and_release_bars
