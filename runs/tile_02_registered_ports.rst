Tile, registered ports and boundary-last growth
===============================================

The tile RTL with registered ports, per-row step copies, and boundary matches
after the pairs of each growth step (the plan's Growth section) gave 22,986
cells after synthesis (2,985 registers, 78 clock gates, 2,852 um2), 37.1% of
them SLVT, and -29.8 ps WNS with ideal clocks and wire loads by fan-out. Placed
on a 71.3 x 71.6 um die it reached 68.4% utilization and -55.4 ps WNS, -9.03 ns
TNS at the slow corner. ``make check`` passed on the placed DEF.

::

  u_array.step[6][3] -> u_array.g_x[1].g_y[2].u_column.unmatched[4]
    QN 59 ps, two buffers 104 ps (fan-out 15, 22), then 13 cells of the
    t, x, y and boundary pairing, 724.6 ps arrival against 669.3 ps required

The step register still drives a whole row of site columns through two
buffer levels, which costs about 100 ps, and the recurrence is mostly LVT
cells. The next run takes the step select per site column, folds the
reservation into the state at cube start and lets the recurrence use SLVT
cells within the 32% limit.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - cells after synthesis
     - 20,832
     - 22,986
   * - placed WNS / TNS
     - -70.2 ps / -12.24 ns
     - -55.4 ps / -9.03 ns
