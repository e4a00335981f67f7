Top, first placement
====================

The top was synthesized with the eight tiles as a hardened block (the placed
tile's abstract and Liberty views) and the 22 SRAMs as macros. Synthesis gave
41,850 cells of the top's own logic (11,366 registers, 1,663 inferred clock
gates) against the estimate of 25,000. The die came out 419.9 x 270.3 um: the
SRAM band sets the width, since the tiles are 72 um rather than 95, and the
logic bands beside the band are 20 um high to hold the larger top. Every
macro was placed by query on its slot, the tiles in two rows with 10 um
channels and the south row mirrored.

The first synthesis was dominated by two artifacts of the flow's own
constraints, both now fixed in them with a written reason:

::

  scan_mode -> u_apb_if.prdata[0]   -373 ps   reset bypass select timed at 714 ps
  scan_en   -> u_tile_*/scan_en     -322 ps   shift enable timed at 714 ps

scan_mode is now held low in the flow (it is constant in every mode), and
scan_en gets the 10 ns shift period. Two flow faults also stopped the first
attempts: the scan swap took the SRAMs for flops, and the chain stitching's
first placement expected pins that the top places only later.

With the setup repair before legalization, the top placed at 69.3%
utilization with 53,909 cells and -5.8 ps WNS, -0.14 ns TNS at the slow
corner. The worst path is scan_en into the test enable of a ``pclk`` flop,
bounded by the 714 ps crossing limit of the flow's constraints. It exists only
there, since every sign-off mode holds scan_en constant. The layout check
passed on pins, macro orientations, channels of 9.98 to 10.03 um and eight
chains of 1,420 to 1,421 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells after synthesis
     - 41,850
   * - top cells after placement
     - 53,909 (3.8% SLVT)
   * - die
     - 419.9 x 270.3 um
   * - placed WNS / TNS
     - -5.8 ps / -0.14 ns

Not run here: the clock tree, routing, hold and the chains through the tiles.
