Top, first routing
==================

The top was taken from its placement through the clock tree, routing, fill
and GDS with the routed tile's views, in one pass of about ten minutes on six
threads. The tree uses SLVT buffers, and timing is repaired after the tree
once the constraints have been read again, as in the tile. Global routing
ended 472 tracks over the adjusted capacity on 460 gcell edges, every one of
them with free tracks left (M4 and M6 the fullest, at 25% and 23% of their
resource), and 1,284 tracks over after the repairs that followed. This was
let run to detailed routing, against the practice of starting it only with
no overflow, to see how far the first pass goes. Detailed routing finished
with no violation (``5_route_drc.rpt`` is empty), and the sign-off
command's routing check passed all six items. No full sign-off of the top was
run. The sign-off command's slack check, run alone on the routed top with the
tile's Liberty views (not flat), found two groups of misses:

::

  fail setup/func/SS: -0.020761 ns (at least 0), u_tile_3/res_valid to
    u_collect.res_ready[5]$_DFF_P_/D; 52 of 28936 endpoints miss, by 0.4792 ns in all
  fail hold/shift/SS: -0.12072 ns (at least 0), u_apb_if.request$_DFFE_PP_/QN to
    u_reg_bank.u_request_sync.sync_first$_DFF_P_/D; 1 of 28934 endpoints miss
  fail setup/mbist/SS: the same 52 endpoints as in func

The setup misses run from a tile's result handshake to the collect stage in
the central island. The tile's output arrives 386 ps after the clock edge
(its own tree, clock-to-output and port buffer), about 220 ps of buffered wire
bring it from the south-east tile to the island, and the collect logic adds
170 ps before ``res_ready`` is registered. A register stage for each tile's
result port in the logic band beside it, with a skid buffer for the ready,
would take the wire out of the path.

The hold misses are in shift mode only, on the request synchronizer from the
APB interface into the core. The flow's constraints give the two clocks no
hold check on a synchronizer's first stage, as in functional mode, so the flow
never repaired it, while in shift mode the two clocks are one tester clock and
the path is timed. The flow needs a shift-mode view for hold repair on that
crossing.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (top_01)
     - routed
   * - setup WNS at SS, func
     - -5.8 ps (ideal clocks, flow)
     - -20.8 ps, 52 endpoints, TNS -0.48 ns (sign-off, tile by views)
   * - hold WNS, shift
     - not timed
     - -120.7 ps at SS, one endpoint
   * - global route overflow (adjusted capacity)
     - not routed
     - 472 tracks, 1,284 after repair
   * - router violations
     - not routed
     - 0

Not run: the clock-tree figures across the hierarchy, flat timing, the power,
IR, DRC and LVS checks and the rest of sign-off at the top, and the chains
through the tiles, which are not stitched yet.
