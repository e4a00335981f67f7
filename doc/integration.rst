Tomball-RGD integration notes
=============================

The ASIC carries four Tomball-RGD blocks. Each is a hard macro of about
420 x 270 um with all signal ports on its north edge, on M7, and power taken
from the chip's bumps through its own M8 and M9 mesh. This note gives what
the chip level must provide and what it can rely on. Ports and registers are
specified in the interface document, and the decoding in the plan.

Clocks
------

``clk`` runs at 1.4 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
The ``clk`` pin sits at the middle of the north edge. Inside the block the
clock runs down the central channel to the spine and splits to the eight tile
clock pins. The block is built to an insertion of at most 650 ps from its
``clk`` pin to any register, with at most 120 ps of skew, so that the four
blocks can be balanced by the chip's tree at their pins. The figures of the
built tree are given in the README once the tree exists. In scan shift both
clocks must come from one tester clock with no phase offset.

Resets and power-up
-------------------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside its own domain. ``rst_n`` must stay low for at least 40
``clk`` cycles and three ``pclk`` cycles, and ``presetn`` for at least three
``pclk`` cycles, with the clocks running, because every register resets
synchronously. After both resets are released, software writes ``CTRL`` if a
radius other than 4 is wanted and then sets the live bits of the slots in use.
The core reset reaches the stream ports within four ``clk`` cycles.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's port registers.
Inputs are driven by a BUFx2 and outputs see 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - modes
   * - ``syn_*``
     - 320 ps of the 714 ps cycle, both directions
     - func, mbist
   * - ``corr_*``
     - 285 ps, both directions
     - func, mbist
   * - ``apb_*``
     - 5 ns of the ``pclk`` cycle
     - every mode
   * - ``scan_*``
     - 5 ns of the 10 ns tester cycle
     - shift

Power and IR drop
-----------------

Alternating VDD and VSS bumps at 50 um pitch over the whole block feed its M9
straps. Of the 3% drop allowed at 1.25 times full-load power, which is 2.4% at
the workload's power, 1.8% belongs to the top's grid and 0.6% to each tile's.
The chip's own grid above the bumps is outside this budget.

The table gives the block's power at the typical corner from gate-level runs
of the testbench on the routed netlists (``make power``). SRAM power is an
estimate from 3.0 mW per 256x128 and 1.8 mW per 256x64 SRAM, scaled by each
chip select's duty.

.. list-table::
   :header-rows: 1

   * - mW
     - idle
     - quarter load
     - full load
   * - eight tiles
     - 2.19
     - 13.52
     - 56.21
   * - top's own cells
     - 3.45
     - 8.49
     - 24.46
   * - standard cells
     - 5.65 (7.0%)
     - 22.01 (27.3%)
     - 80.67
   * - SRAMs (estimate)
     - 0.00
     - 1.01
     - 4.43

At full load the top's grid drops 1.08% and a tile's 0.38% (worst of VDD and
VSS, ``make ir``), which is 1.36% and 0.47% at 1.25 times full load. Leakage
at the slow corner is about seven times that at the typical corner, but is
under 0.3 mW of the total there.

.. figure:: images/rgd_top_ir_vss.png

   Full-load VSS drop of the top on M1, written by ``make ir LEVEL=rgd_top``.
   The tiles and SRAMs are drawn as the loads at their pins.

Views
-----

``make views`` writes a routed level's abstract LEF, its slow, typical and
fast Liberty (one session a corner), its GDS, netlist and SPEF, and the SDC
that the views were timed with, into ``build/LEVEL/views``. The Liberty views
are written without a driving cell on the inputs, so the timing model holds
only the block's own delays. The SDC is the functional mode with the scan
ports left free. SRAM timing rests on typical-only abstracts, and every
figure that depends on it is an estimate.
