Tile, first placement
=====================

The first synthesis of the whole tile at ``CUBE_EDGE`` = 8 gave 20,832 cells
(2,765 registers, 64 clock gates, 2,618 um2), against the plan's estimate of
36,000. The die came out 68.5 um square at 64% starting utilization with scan
flops counted. The tile placed at -70.2 ps WNS and -12.24 ns TNS at the slow
corner, with 644 failing endpoints.

::

  u_face_west_in.data[5] -> u_array.g_x[4].g_y[2].u_column.unmatched[4]   17 levels  -70.2 ps
  u_sequencer.step[1]    -> u_array.g_x[1].g_y[7].u_column.unmatched[0]   20 levels  -55.0 ps
  res_ready (port)       -> u_result.res_data[47]                         10 levels  -28.8 ps

The growth step applied the reservation read from the face registers, then
paired along t, x and y, all in one cycle, and the one-hot step register
fanned out to all 512 sites. ``res_ready`` and ``start`` reached logic without
a register. In the RTL that followed, ``start`` enters through a register,
``res_ready`` only selects between prefetched result words, the step register
has per-row copies, and the pair bits are registered before the edge sums.

The hold budget of the face inputs was also found too wide: an early arrival
of -95 ps made the flow add 4,414 hold buffers. The face outputs now guarantee
40 ps from the clock pin, and the inputs are constrained at -55 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
   * - cells after synthesis
     - 20,832
   * - die
     - 68.5 x 68.6 um
   * - placed WNS / TNS
     - -70.2 ps / -12.24 ns
