Tile, growth step closed at placement
=====================================

In tile_02 the placed tile missed setup at the slow corner by 55.4 ps. Every
worst path started at a per-row copy of the step register, which reached a
whole row and column of site columns through two buffer levels, and ran
through the pairing along t, x and y into the site registers, mostly in LVT
cells.

The RTL now keeps a copy of the step register in every site column, and that
copy selects the stride only for the pairing of its own column. Reserved
defects leave the active set in the cycle in which the halos are complete and
wait for the walls in a register of their own, so growth reads its state
without a mask. Each line takes a position as kept when it is the top of an
odd run at the stride, which is a sum of products over the stride's own chain,
and the stride is selected last. An eight-tile simulation against the
reference model's tile results passed 5,400 random windows (2,800 at
``CUBE_EDGE`` = 8 and 2,600 at 6, every radius, 2% to 35% defects) and 1,000
more with core resets in mid-traffic, with no mismatch. The result words came
out in the same order and the same number of cycles as before, and the eleven
block testbench runs passed.

With the stock placement flow the new RTL reached -14.3 ps, shared between the
growth step and the scan enable, whose SE pins need 89 ps of setup. Three flow
changes followed:

- a setup repair after the placement step's resizing (``POST_RESIZE_TCL``)
- scan flops that layout may size and move between thresholds, while
  synthesis still maps none (``SYNTH_DONT_USE_CELLS``)
- the shift period for the setup of the scan enable in the flow SDC, since
  both sign-off modes hold it constant

The repair alone reached +2.0 ps. It times the test enables of the root clock
gates against the tree to come, found them 115 to 139 ps late, and with scan
flop sizing also allowed it made no move at all (-19.7 ps). With the
multicycle path it reached +15.7 ps, and with scan flop sizing +28.6 ps.

The RTL as committed writes the same logic with one state register block for
all site columns, which synthesis built 266 cells smaller. It placed at
+14.6 ps, and at +14.2 and +32.8 ps with two other placement seeds, against
+28.6, +15.9 and +31.3 ps for the form before. The repair moved 184 of the
512 state registers and 110 of the 256 step copies to SLVT, and gave 170 of
them a larger drive::

  u_array.g_x[1].g_y[3].u_column.active[1] -> u_array.g_x[5].g_y[6].u_column.late_pair
    QN 70 ps (SDFHx1 SLVT), 18 cells of the t, x and y pairing,
    650.0 ps arrival against 664.6 ps required

The worst 60 ends lie between +14.6 and +24.4 ps, all in the growth step but
one edge sum, and 40 of them are ``late_pair``, whose OR over the four late
layers comes after the stride select. The same flow with the previous line
formulation (odd-run terms of every stride ORed before the select) placed at
+16.2 ps on 25,876 cells, 8% more than now.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_02
     - this run
   * - cells after synthesis
     - 22,986
     - 22,064
   * - registers, clock gates
     - 2,985, 78
     - 3,385, 105
   * - SLVT after synthesis
     - 37.1%
     - 22.3%
   * - synthesis WNS (ideal clock, wire loads)
     - -29.8 ps
     - -13.3 ps
   * - cells after placement
     - 25,480
     - 24,046
   * - SLVT after placement
     - 16.7%
     - 14.3%
   * - placed cell area, utilization
     - 3,281 um2, 68%
     - 3,306 um2, 68%
   * - placed worst slack / TNS
     - -55.4 ps / -9.03 ns
     - +14.6 ps / 0

The clock tree and global routing were run once as a trial, unchanged. Global
routing converged with an overflow of 1. After the tree the growth step ended
at -16.8 ps and the edge sums (``pairs_x`` through the row's parities into
``edge_x``) at -32.3 ps, with 46 to 53 ps of skew against them, and port paths
missed by up to 65.8 ps, because the tree step does not yet re-read the port
budgets at the mean clock arrival. Hold was not judged, and detailed routing
and the equivalence check of the placed netlist were not run.
