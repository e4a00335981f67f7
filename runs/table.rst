Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile_01_first_placement
     - rgd_tile
     - placement
     - -70.2
     - -12.24
     - not timed
     - not routed
     - not routed
     - 2,618 (synthesis)
   * - tile_02_registered_ports
     - rgd_tile
     - placement
     - -55.4
     - -9.03
     - not timed
     - not routed
     - not routed
     - 3,281 (placed)
   * - tile_03_growth_at_placement
     - rgd_tile
     - placement (tree and global route as a trial)
     - +14.6 (worst slack)
     - 0
     - not timed
     - 1 (trial)
     - not routed
     - 3,306 (placed)
   * - tile_04_routed
     - rgd_tile
     - sign-off (GDS)
     - +11.3
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 3,512 (routed)
   * - top_01_first_placement
     - rgd_top
     - placement
     - -5.8
     - -0.14
     - not timed
     - not routed
     - not routed
     - 77,302 with macros (placed)
   * - top_02_routed
     - rgd_top
     - detailed routing, fill, GDS
     - -20.8 (sign-off slack check, SS)
     - -0.48
     - -120.7 (shift, SS)
     - 472 tracks over the adjusted capacity
     - 0
     - not measured
   * - top_03_routed_signoff
     - rgd_top
     - whole sign-off (GDS)
     - 0 (sign-off, SS)
     - 0
     - -35.1 (shift, FF)
     - 59 edges over by one track
     - 0
     - 11,352 um2 top cells
   * - top_04_signoff_config
     - rgd_top
     - whole sign-off (GDS)
     - 0 (sign-off, SS)
     - 0
     - +8.7 (sign-off)
     - 3 edges over by one track
     - 0
     - 11,463 um2 top cells
   * - top_05_designed_clock_tree
     - rgd_tile and rgd_top
     - whole sign-off of both levels from a clean checkout (GDS, views)
     - 0 (sign-off, SS; +8.2 at a flip-flop or SRAM pin)
     - 0
     - +9.3 (sign-off)
     - 5 edges over by one track
     - 0
     - 10,980 um2 top cells
   * - top_06_latency_and_gate_closing
     - rgd_tile and rgd_top
     - whole sign-off of both levels (layouts byte-identical to top_05); frame latency and gate-closing checks; top mutants 25 of 30
     - 0 (sign-off, SS; +8.2 at a flip-flop or SRAM pin)
     - 0
     - +9.3 (sign-off)
     - 5 edges over by one track
     - 0
     - 10,980 um2 top cells
   * - top_07_eco1_cube_lat_clear
     - rgd_top_eco1
     - ECO 1 on the routed top of release 1.1 (17 cells, 40 nets, no cell moved); whole sign-off of the ECO top (SIGNOFF OPEN, mutants 25 of 30); release make signoff from a clean clone
     - 0 (sign-off, SS; +8.1 at a flip-flop or SRAM pin)
     - 0
     - +9.3 (sign-off)
     - 5 edges over by one track (release 1.1's, unchanged)
     - 0
     - 10,982 um2 top cells
   * - tile_05_spare_cells
     - rgd_tile
     - release 1.3: 16 full and 64 gate-only spare groups; whole sign-off (SIGNOFF PASS, and PASS with the release bars) in the release make signoff at cdba889
     - +11.3 (sign-off, SS)
     - 0
     - +5.0 (sign-off)
     - 1 edge over by one track
     - 0
     - 3,627 um2 cells
   * - top_08_spare_cells
     - rgd_top
     - release 1.3: top rebuilt with ECO 1 in the RTL, 41 full and 28 gate-only spare groups, release 1.2's ports; whole sign-off (SIGNOFF OPEN, mutants 25 of 30) in the release make signoff at cdba889
     - 0 (sign-off, SS; +26.2 in func and mbist)
     - 0
     - +7.5 (sign-off)
     - 84 edges over by one track
     - 0
     - 11,219 um2 top cells
   * - top_09_eco2_active
     - rgd_top_eco2
     - ECO 2 routed, release run at 655b826
     - +26.3
     - 0.00
     - +7.5
     - release 1.3's route
     - 0
     - 119,214
   * - top_10_release_1_5
     - rgd_top
     - release 1.5: top rebuilt from its RTL with ECO 2 folded in and the LIVE write race and request guard mended; release make signoff at 27f7415 (SIGNOFF FAIL: frozen not run, mutants 24 of 30), release bars by hand in the same clone
     - 0 (sign-off, SS; +6.9 in func and mbist, the lockup latches left out)
     - 0
     - +5.1 (sign-off)
     - 32 edges over by one track
     - 0
     - 11,279 um2 top cells
   * - top_11_release_1_6
     - rgd_top
     - release 1.6: release 1.5's RTL laid out again with scan chains ending on flops that the core reset makes known and the layout's port and tile-input margins for flat timing; release make signoff at 0113e17 (top SIGNOFF OPEN, mutants 24 of 30 alone open; flat timing and scan load and reset pass)
     - 0 (sign-off, SS; +13.4 in func and +20.8 in mbist, the lockup latches left out)
     - 0
     - +8.4 (sign-off)
     - 9 edges over by one track
     - 0
     - 11,335 um2 top cells
