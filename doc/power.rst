.. Generated file: written by ``make power`` (flow/power/power.mk, flow/power/power_table.py)
   in the release ``make signoff`` at commit 0113e17 recorded in
   runs/top_11_release_1_6.rst, and copied here unchanged.

Block power at the typical corner
=================================

Standard-cell power of the routed netlists at the typical corner (TT, 0.70 V, 25 C) with the routed parasitics and clock tree, from the switching activity of gate-level runs of the testbench. The tile is ``build/rgd_tile/results/6_final.def`` of 2026-12-25 13:07 (SHA-1 0541c22e3399), the top ``build/rgd_top/results/6_final.def`` of 2026-12-25 13:16 (SHA-1 0c0328f4c33f). Each tile is analysed on its own activity inside the block, and the top without its macros. SRAM power is an estimate from the specification's figures scaled by each chip select's duty in the same window, and so is every total that contains it.

.. list-table::
   :header-rows: 1

   * - mW
     - idle
     - quarter load
     - full load
   * - window (ns)
     - 1429 to 8009
     - 4040 to 8427
     - 5038 to 11618
   * - window (cycles)
     - 9216
     - 6144
     - 9216
   * - tile u_tile_5
     - 0.35
     - 1.76
     - 7.04
   * - tiles, least and most
     - 0.35 to 0.35
     - 1.75 to 1.77
     - 7.03 to 7.05
   * - eight tiles
     - 2.84
     - 14.05
     - 56.30
   * - eight tiles, clock network
     - 2.29
     - 5.89
     - 19.65
   * - top's own cells
     - 3.44
     - 8.40
     - 24.02
   * - top's own cells, clock network
     - 2.70
     - 4.63
     - 10.77
   * - block standard cells
     - 6.28
     - 22.45
     - 80.32
   * - share of full load
     - 7.8%
     - 27.9%
     - 100.0%
   * - limit
     - 15%
     - 40%
     - 
   * - SRAMs (estimate)
     - 0.00
     - 1.01
     - 4.43
   * - block total (estimate)
     - 6.28
     - 23.46
     - 84.75

At full load the standard-cell power divides as below.

.. list-table::
   :header-rows: 1

   * - mW
     - sequential
     - combinational
     - clock
     - leakage
     - total
   * - tile u_tile_5
     - 4.17
     - 0.41
     - 2.46
     - 0.06
     - 7.04
   * - top
     - 7.82
     - 5.43
     - 10.77
     - 0.23
     - 24.02

Standard-cell power of the top's own cells by unit. A unit is named by the first part of its cells' names, which keep the RTL hierarchy. Clock buffers and gates are counted apart as the clock network wherever they sit, and cells added by the layout tools without a unit's name are unnamed.

.. list-table::
   :header-rows: 1

   * - mW
     - idle
     - quarter load
     - full load
   * - g_chain[0]
     - 0.00
     - 0.10
     - 0.44
   * - g_chain[1]
     - 0.00
     - 0.10
     - 0.31
   * - g_chain[2]
     - 0.00
     - 0.10
     - 0.20
   * - g_chain[3]
     - 0.00
     - 0.05
     - 0.10
   * - g_record[0]
     - 0.00
     - 0.02
     - 0.08
   * - g_record[1]
     - 0.00
     - 0.02
     - 0.08
   * - u_apb_if
     - 0.01
     - 0.01
     - 0.01
   * - u_clk_rst
     - 0.04
     - 0.04
     - 0.04
   * - u_coarse
     - 0.00
     - 0.08
     - 0.35
   * - u_collect
     - 0.00
     - 0.03
     - 0.13
   * - u_corr_out
     - 0.00
     - 0.02
     - 0.10
   * - u_dmap_N (2)
     - 0.00
     - 0.00
     - 0.00
   * - u_frame
     - 0.00
     - 0.30
     - 1.39
   * - u_frame_N (4)
     - 0.01
     - 0.01
     - 0.01
   * - u_loader
     - 0.00
     - 0.39
     - 1.78
   * - u_lockup_0_N (9)
     - 0.01
     - 0.01
     - 0.01
   * - u_lockup_1_N (9)
     - 0.01
     - 0.01
     - 0.01
   * - u_lockup_2_N (9)
     - 0.01
     - 0.01
     - 0.01
   * - u_lockup_3_N (9)
     - 0.01
     - 0.01
     - 0.01
   * - u_lockup_4_N (9)
     - 0.01
     - 0.01
     - 0.01
   * - u_lockup_5_N (9)
     - 0.01
     - 0.01
     - 0.01
   * - u_lockup_6_N (9)
     - 0.01
     - 0.01
     - 0.01
   * - u_lockup_7_N (9)
     - 0.01
     - 0.01
     - 0.01
   * - u_mbist
     - 0.00
     - 0.00
     - 0.00
   * - u_reg_bank
     - 0.34
     - 0.34
     - 0.34
   * - u_result_slice_N (8)
     - 0.00
     - 0.31
     - 1.31
   * - u_sched
     - 0.00
     - 0.03
     - 0.14
   * - u_syn_in
     - 0.01
     - 0.15
     - 0.56
   * - u_win_N (16)
     - 0.03
     - 0.03
     - 0.03
   * - u_win_arbiter
     - 0.00
     - 0.08
     - 0.33
   * - clock network
     - 2.70
     - 4.63
     - 10.77
   * - unnamed cells
     - 0.21
     - 1.47
     - 5.43
   * - total
     - 3.44
     - 8.40
     - 24.02

Standard-cell power of tile u_tile_5 by unit. A unit is named by the first part of its cells' names, which keep the RTL hierarchy. Clock buffers and gates are counted apart as the clock network wherever they sit, and cells added by the layout tools without a unit's name are unnamed.

.. list-table::
   :header-rows: 1

   * - mW
     - idle
     - quarter load
     - full load
   * - u_array
     - 0.01
     - 0.76
     - 3.62
   * - u_control
     - 0.01
     - 0.01
     - 0.01
   * - u_face_east_in
     - 0.00
     - 0.00
     - 0.01
   * - u_face_east_out
     - 0.00
     - 0.02
     - 0.10
   * - u_face_spine_in
     - 0.00
     - 0.00
     - 0.00
   * - u_face_spine_out
     - 0.00
     - 0.02
     - 0.10
   * - u_face_west_in
     - 0.00
     - 0.00
     - 0.00
   * - u_face_west_out
     - 0.00
     - 0.02
     - 0.10
   * - u_load
     - 0.00
     - 0.00
     - 0.02
   * - u_result
     - 0.00
     - 0.04
     - 0.20
   * - u_sequencer
     - 0.00
     - 0.00
     - 0.02
   * - clock network
     - 0.29
     - 0.74
     - 2.46
   * - unnamed cells
     - 0.04
     - 0.13
     - 0.42
   * - total
     - 0.35
     - 1.76
     - 7.04

The SRAM estimate takes each macro's chip-select duty over the window.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - macro
     - mW at full duty
     - duty, idle
     - duty, quarter load
     - duty, full load
   * - u_dmap_N.u_ram (2)
     - fakeram_256x64
     - 1.8
     - 0.0% to 0.0%
     - 10.4% to 10.4%
     - 44.0% to 44.1%
   * - u_frame_N.u_ram (4)
     - fakeram_256x64
     - 1.8
     - 0.0% to 0.0%
     - 0.0% to 4.2%
     - 2.8% to 8.3%
   * - u_win_N.u_ram (16)
     - fakeram_256x128
     - 3.0
     - 0.0% to 0.0%
     - 0.0% to 4.7%
     - 3.8% to 5.7%

Each SRAM's estimate in mW, its figure at full duty times its measured duty.

.. list-table::
   :header-rows: 1

   * - SRAM
     - idle
     - quarter load
     - full load
   * - u_dmap_0.u_ram
     - 0.000
     - 0.188
     - 0.794
   * - u_dmap_1.u_ram
     - 0.000
     - 0.188
     - 0.791
   * - u_frame_0.u_ram
     - 0.000
     - 0.075
     - 0.128
   * - u_frame_1.u_ram
     - 0.000
     - 0.000
     - 0.150
   * - u_frame_2.u_ram
     - 0.000
     - 0.000
     - 0.131
   * - u_frame_3.u_ram
     - 0.000
     - 0.000
     - 0.050
   * - u_win_0.u_ram
     - 0.000
     - 0.141
     - 0.120
   * - u_win_1.u_ram
     - 0.000
     - 0.141
     - 0.121
   * - u_win_2.u_ram
     - 0.000
     - 0.141
     - 0.157
   * - u_win_3.u_ram
     - 0.000
     - 0.141
     - 0.172
   * - u_win_4.u_ram
     - 0.000
     - 0.000
     - 0.172
   * - u_win_5.u_ram
     - 0.000
     - 0.000
     - 0.172
   * - u_win_6.u_ram
     - 0.000
     - 0.000
     - 0.172
   * - u_win_7.u_ram
     - 0.000
     - 0.000
     - 0.172
   * - u_win_8.u_ram
     - 0.000
     - 0.000
     - 0.172
   * - u_win_9.u_ram
     - 0.000
     - 0.000
     - 0.172
   * - u_win_10.u_ram
     - 0.000
     - 0.000
     - 0.172
   * - u_win_11.u_ram
     - 0.000
     - 0.000
     - 0.153
   * - u_win_12.u_ram
     - 0.000
     - 0.000
     - 0.115
   * - u_win_13.u_ram
     - 0.000
     - 0.000
     - 0.115
   * - u_win_14.u_ram
     - 0.000
     - 0.000
     - 0.115
   * - u_win_15.u_ram
     - 0.000
     - 0.000
     - 0.115
