Tomball-RGD integration notes
=============================

The ASIC carries four Tomball-RGD blocks. This note gives the chip team what
the block is, what it needs from the chip and what the release views hold.
Ports and registers are specified in the interface document, and the
decoding and floorplan in the plan. Every figure names the run that made
it; the runs are recorded in ``runs/``. Release 1.6 is the current release:
release 1.5's RTL in a new layout of the top, on release 1.3's tile. The
next sections give what changes for the chip in each release. The later
sections describe outline, clocks, resets, port timing, power and views;
where they quote figures, those are release 1.1's, from the ``make
signoff`` at commit d85fa4f in ``runs/top_05_designed_clock_tree.rst``
(release 1.1's layouts, which release 1.2 kept), and the release sections
say how far they moved. The power and IR drop tables, the comparison of the
tile's timing model with flat timing and the scan load and reset check are
release 1.6's, from its release run.

Release 1.6
-----------

Release 1.6 has release 1.5's RTL and registers; software sees no change.
The top is laid out again, with two changes in its flow:

- Each scan chain ends on a flip-flop that the core reset takes to a known
  value and whose input logic reaches no SRAM or tile (plan, Scan chains).
  In release 1.5, chain 6 ended on a data register that holds an SRAM's
  read data, so ``scan_out[6]`` could stay unknown in simulation after a
  scan load and the core reset. The chains' order differs from release
  1.5's: scan patterns must be generated from release 1.6's routed netlist
  and its chain list (``build/rgd_top/results/scan_chains.txt`` of the
  release run).
- The layout holds the core clock's input ports 15 ps, and the paths that
  the tiles capture 30 ps, beyond sign-off's budgets, so that flat timing
  across the hierarchy keeps setup at SS on the input port paths and on
  the face paths between tiles, which it reads without clock reconvergence
  credit. Release 1.5 missed by 2.9 ps on ``syn_data[59]`` and read
  the spine face paths down to -16.7 ps. The port budgets of the mode SDCs
  are unchanged.

Every mask of the top changes. Its abstract is release 1.2's outline, every
pin's shape, layer and order, and the tile places, held by the frozen table
of the top's sign-off configuration. The tile is release 1.3's, byte for
byte (``make release-check``). The GDS, the top's routed netlist, SPEF, mode
SDCs and timing views are new; take them from ``build/rgd_top/views`` of
the release run, and the tile's from ``build/rgd_tile/views``. ``ID`` does
not change, so a driver cannot tell release 1.6 from 1.5 by a register; the
chip's revision must step.

The figures below come from release 1.6's run (``runs/table.rst``,
``runs/top_11_release_1_6.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - worst setup slack at SS, func and mbist (sign-off), the scan lockup
       latches left out (0 ps by borrowing)
     - +6.9 ps, at the input port path from ``syn_data[59]``
     - +13.4 ps (func), +20.8 ps (mbist)
   * - worst hold slack at FF, every mode (sign-off)
     - +5.1 ps
     - +8.4 ps
   * - flat timing, SS setup and FF hold
     - -2.9 ps, +8.4 ps
     - 0 ps (the scan exit lockup latches, which borrow), +7.7 ps
   * - flat timing, input port paths and face paths, setup at SS
     - -2.9 ps; -16.7 ps
     - +12.2 ps; +11.3 ps
   * - clock insertion and skew at SS, across the hierarchy
     - 458.3 ps, 62.5 ps
     - 460.5 ps, 62.2 ps
   * - full-load standard-cell power at TT; idle and quarter load
     - 80.37 mW; 8.0%, 28.0%
     - 80.32 mW; 7.8%, 27.9%
   * - static IR drop at 1.25 times full load, VDD and VSS
     - 1.38%, 1.72%
     - 1.32%, 1.47%
   * - global route, gcell edges one track over
     - 32
     - 9

Shift mode still reads 0 ps of setup slack at the scan entry lockup
latches, which borrow by design.

A later metal-only ECO starts from release 1.6. ``make release-base``
compares the tile's and the top's final DEFs with the checksums in
``flow/release/release_1.6.sha1`` (and the tile's with release 1.3's), and
that ECO's build must stop when it fails. Release 1.4's scripts, the ECO
on release 1.3's top, stay in ``eco/`` and run at commit 6ba935a.

Release 1.5
-----------

Release 1.5 has the registers of release 1.4 and mends two of its faults:

- A round whose beat 0 is taken in the cycle in which the core performs the
  ``LIVE0`` or ``LIVE1`` write that makes its slot live was written at the
  half and round of the slot's earlier job. The slot's next frames were
  wrong, and nothing was counted. Release 1.5 drops such a round whole and
  counts it in ``DROPPED``, or takes it whole as round 0 of the slot's first
  window (interface document, Requests that meet). On release 1.4 and
  earlier, a source that sends a slot's rounds only after the answer of the
  write that makes it live never meets the fault.
- An APB access that overlaps a short core reset could be performed by the
  core after the reset while it ended with PSLVERR, because the core's
  request synchronizer was reset with it and hid a request still high. The
  synchronizer has no reset now, and the core ignores such a request.

The top was a new base: every mask changed, on release 1.3's tile, with
release 1.2's abstract. ``ID`` did not change, so a driver cannot tell
release 1.5 from 1.4 by a register; the chip's revision must step.

The figures below come from release 1.5's run (``runs/table.rst``,
``runs/top_10_release_1_5.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - worst setup slack at SS, func and mbist (sign-off)
     - +26.3 ps
     - +6.9 ps, the scan lockup latches left out (0 ps by borrowing)
   * - worst hold slack at FF, every mode (sign-off)
     - +7.5 ps
     - +5.1 ps
   * - flat timing, SS setup and FF hold
     - +13.7 ps, +8.3 ps
     - -2.9 ps on one input port path (mended in release 1.6), +8.4 ps
   * - clock insertion and skew at SS, across the hierarchy
     - 418.7 ps, 57.2 ps
     - 458.3 ps, 62.5 ps
   * - full-load standard-cell power at TT; idle and quarter load
     - 80.69 mW; 7.9%, 27.9%
     - 80.37 mW; 8.0%, 28.0%
   * - static IR drop at 1.25 times full load, VDD and VSS
     - 1.35%, 1.38%
     - 1.38%, 1.72%
   * - global route, gcell edges one track over
     - 84
     - 32

The port budgets were unchanged. Release 1.5's checksums are in
``flow/release/release_1.5.sha1``; it builds by ``make signoff`` at commit
27f7415.

Release 1.4
-----------

Release 1.4 adds one read-only register, ``ACTIVE`` at 0x00C, whose bit 0
is 1 while any slot is live or draining (interface document, register
``ACTIVE``). A read of 0 tells software that a ``CTRL`` write will be
accepted, without reading ``STATE0`` to ``STATE3`` or taking PSLVERR; a
memory test start also needs ``STATUS`` bit 0 to read 1. ``ID``,
``STATUS`` and every other register keep their values, so a driver for
release 1.3 runs unchanged. Release 1.3 answers 0x00C with
PSLVERR, and release 1.4 answers it without, so a driver tells the two
apart by that one read. The block has no revision register: the chip's own
revision must step with this metal change.

The change is made in the metal layers alone, on release 1.3's routed top,
from spare gates beside the register bank (``runs/top_09_eco2_active.rst``).
The tile is release 1.3's, byte for byte. The top keeps every cell, its
place and size, the clock tree, and every shape from V4 up; M1 to M4 and
the vias V1 to V3 change. New masks are therefore needed for M1 to M4 and
V1 to V3 only; on M1 the change is the landing pads of the vias to the
pins. The block's abstract is release 1.3's: the LEF that the release
run writes from the ECO's database equals release 1.3's byte for byte.
The GDS, the top's routed netlist, SPEF, mode SDCs and timing views are
new; take them from ``build/rgd_top_eco2/views`` of the release run, and
the tile's from ``build/rgd_tile/views``.

The figures below come from release 1.4's run (``runs/table.rst``); the
timing, clock, power and IR figures of the top barely move, since six gates
changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - worst setup slack at SS, func and mbist
     - +26.2 ps
     - +26.3 ps
   * - worst hold slack at FF, every mode
     - +7.5 ps
     - +7.5 ps
   * - flat timing, SS setup and FF hold
     - +13.7 ps, +8.3 ps
     - +13.7 ps, +8.3 ps
   * - clock insertion and skew at SS, across the hierarchy
     - 418.7 ps, 57.2 ps
     - 418.7 ps, 57.2 ps
   * - full-load standard-cell power at TT; idle and quarter load
     - 80.69 mW; 7.9%, 27.9%
     - 80.69 mW; 7.9%, 27.9%
   * - static IR drop at 1.25 times full load, VDD and VSS
     - 1.35%, 1.38%
     - 1.35%, 1.38%
   * - spare gates used, left within 30 um of ``u_reg_bank``
     - none
     - 6 (of 2 groups); 46 left


Release 1.4 is built by ``make signoff`` at commit 6ba935a, whose
``make release-base-1.4`` holds it to ``flow/release/release_1.4.sha1``.

Release 1.3
-----------

Release 1.3 is a new base with the same function as release 1.2: ECO 1 (a
write to ``CUBE_LAT`` clears it) is now in the RTL, and both levels carry
spare groups, so that the next local fix can be made in the metal layers
alone (plan, Spare cells). The block's abstract is unchanged: the outline,
every pin's shape, layer and order, and the tile places are release 1.2's,
held by the frozen tables of both levels' sign-off configurations. The GDS,
the routed netlists and SPEF, the mode SDCs and the timing views are new;
take them from ``build/rgd_top/views`` and ``build/rgd_tile/views`` of the
release run. Software sees no change from release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - worst setup slack at SS, func and mbist
     - +8.1 ps
     - +26.2 ps
   * - worst hold slack at FF, every mode
     - +9.3 ps
     - +7.5 ps
   * - flat timing, SS setup and FF hold
     - +5.9 ps, +9.0 ps
     - +13.7 ps, +8.3 ps
   * - clock insertion and skew at SS, across the hierarchy
     - 421.5 ps, 48.7 ps
     - 418.7 ps, 57.2 ps
   * - full-load standard-cell power at TT; idle and quarter load
     - 79.83 mW; 6.7%, 27.1%
     - 80.69 mW; 7.9%, 27.9%
   * - static IR drop at 1.25 times full load, VDD and VSS
     - 1.04%, 1.33%
     - 1.35%, 1.38%

The port budgets, the clock latencies at the ports and the resets are
unchanged in kind; take their values from the new mode SDCs and timing
views. Shift mode still reads 0 ps of setup slack at the scan entry lockup
latches, which borrow by design.

A metal-only ECO starts from the released base. ``make release-base``
compares both levels' final DEFs with the checksums recorded in
``flow/release/release_1.3.sha1``, and an ECO's build must stop when it
fails: the rebuilt database then differs from the released base layers, and
new metal masks would not fit them. To use a spare flip-flop, the ECO
connects its D (and, if it must be on a chain, SI and SE) in metal, and
drives the group's clock gate enable with the new function ORed with the
reset's force-open term, as the design's own gates are driven. The clock
gate stays a sink of the always-enabled branch, so no clock net changes. A
spare gate is used by moving its inputs off the group's tie net. A fix that
changes every element of the match array or every slot is still a base
change.

Release 1.2
-----------

ECO 1 changes one register. A write to ``CUBE_LAT`` (0x03C), with any data,
now clears it and ends without PSLVERR, so software can measure the longest
tile cube of one job or one interval: write ``CUBE_LAT``, run the job, read
it. Release 1.1 answered that write with PSLVERR and left the register
unchanged, so a driver that must serve both releases can read ``CUBE_LAT``
after the write and treat a nonzero value as a register that was not
cleared. ``DROPPED``, ``MALFORMED`` and ``WINDOWS`` still count from reset
and wrap; the difference of two reads gives the count of an interval.
Every other register, every port and every address are unchanged. The
interface specification also states, for both releases, that a
``TEST_CTRL`` write cut by an APB reset can end with PSLVERR although the
memory test started, and that ``TEST_STATUS`` tells.

The ECO adds 17 cells in the register bank's corner of the top, moves no
cell and keeps the pins, outline, clock tree and power grid of release 1.1.
Its LEF equals release 1.1's. Its Liberty views differ from release 1.1's
by the cells' area and by at most 0.94 ps in any table value (slow view;
0.61 ps typical, 0.46 ps fast). The GDS, netlist, SPEF and
mode SDCs change: take them from ``build/rgd_top_eco1/views`` (``make
eco-views``). Slack at the ports and every timing, power and IR figure
below are unchanged within 0.1 ps and 0.1%: worst setup +8.1 ps at SS,
hold +9.3 ps at FF, flat across the hierarchy +5.9 ps and +9.0 ps. The
tile's views are release 1.1's.

Outline and pins
----------------

The block is a hard macro of 427.842 x 278.640 um (119,214 um2 of die), in
ASAP7 with the kit's 7.5-track cells and 22 fakeram SRAMs, and uses M1 to M7
for signals and M8 and M9 for power. Its abstract (``rgd_top.lef``) has:

.. list-table::
   :header-rows: 1

   * - pins
     - side and layer
     - place along the north edge (x, um)
   * - all 377 signal pins
     - north edge, M7, three tracks apart at least
     - 136.9 to 290.9
   * - ``clk``
     - north, M7
     - 214.0, at the middle of the edge
   * - ``pclk``, ``presetn``
     - north, M7
     - 176.1, 175.9
   * - ``rst_n``
     - north, M7
     - 212.8
   * - ``syn_*`` (137 pins)
     - north, M7
     - 175.3 to 244.4
   * - ``corr_*`` (137 pins)
     - north, M7
     - 176.3 to 220.8
   * - ``apb_*`` (81 pins)
     - north, M7
     - 195.5 to 290.1
   * - ``scan_*`` (18 pins)
     - north, M7
     - 136.9 to 290.9
   * - ``VDD``, ``VSS``
     - 86 vertical M9 straps each, 1.5 um wide, over the whole block
     - every 5 um, alternating

The abstract obstructs M1 to M9 over the whole block, so the chip's
signal routes go round it and reach the pins on M7 from the north edge,
between x = 136.9 and 290.9 um. The chip's bumps sit directly on the
block's M9 straps (see Power and IR drop).

Clocks
------

``clk`` runs at 1.4 GHz (714 ps) and ``pclk`` at 100 MHz, asynchronous to
each other. Inside the block the clock runs from the north pin down the
central channel to the spine, where an H-tree drives the eight tile clock
pins and a tree of its own the 22 SRAM clock pins; the top's registers hang
on the flow's tree below the same spine. ``make clock-tree-report`` measures
it across the hierarchy, over every flip-flop and SRAM clock pin of the top
and of the eight tiles (``make clock-tree-report`` in the run of ``runs/top_05_designed_clock_tree.rst``, latency midway between early and late arrival):

.. list-table::
   :header-rows: 1

   * - from the ``clk`` pin
     - SS
     - FF
     - limit
   * - insertion to any register or SRAM clock pin
     - 421.5 ps
     - 256.9 ps
     - 650 ps
   * - skew over every register and SRAM clock pin
     - 48.7 ps
     - 35.3 ps
     - 120 ps
   * - insertion to a tile clock pin
     - 216.3 to 228.4 ps
     - 133.1 to 145.1 ps
     - 280 ps
   * - SRAM clock pins
     - 391.4 to 404.0 ps
     - 249.1 to 256.8 ps
     -
   * - the top's registers
     - 372.8 to 421.5 ps
     - 221.6 to 256.9 ps
     -
   * - the tiles' registers
     - 385.1 to 411.2 ps
     - 231.1 to 254.6 ps
     -
   * - the top's registers from the tiles' mean
     - 26.6 ps
     - 23.2 ps
     - 40 ps
   * - insertion with the late derate, for reference
     - 451.7 ps
     - 275.8 ps
     -

Balance the four blocks at their ``clk`` pins with the insertion above:
the chip's tree should arrive at the four pins within its own skew budget,
and the insertion differs by 164.6 ps between SS and FF, which the chip's
tree must allow for where it balances the blocks against other logic.
``pclk`` has a small tree of its own, whose latency the mode SDCs carry.

In scan shift both clocks must come from one tester clock with no phase
offset: the ``pclk`` flip-flops form one segment of a chain with a lockup
latch at each end.

Resets and power-up
-------------------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside its own domain. Every register resets synchronously,
and the clock gates are held open while their reset is asserted, so the
clocks must run during reset:

1. Power up with ``rst_n`` and ``presetn`` low.
2. Start ``clk`` and ``pclk``. Hold ``rst_n`` low for at least 40 ``clk``
   cycles and three ``pclk`` cycles, and ``presetn`` for at least three
   ``pclk`` cycles.
3. Release the resets. The core reset reaches the stream ports within four
   ``clk`` cycles; ``syn_ready`` and ``corr_valid`` stay low until it has
   passed its synchronizer.
4. Write ``CTRL`` if a radius other than 4 is wanted, then set the live bits
   of the slots in use. An access in the first four ``pclk`` cycles after
   ``rst_n`` rises may end with PSLVERR and have no effect: software should
   retry it.

``make scan-reset`` shows, at both routed levels, that after a scan load of
random bits, all ones or all zeros each reset alone brings every reset
register to its reset value and every control output, ``scan_out`` among
them, to a known value (release 1.6's run, ``runs/top_11_release_1_6.rst``).

Frame latency and idle clock gating
-----------------------------------

The interface specification (section Frame latency) fixes the cycles from a
window's last syndrome beat to the first beat of its correction frame, with
``R`` the radius in ``CTRL`` (4 after reset) and ``k`` set by the slot: 0
for slots 24 to 39, 1 for 16 to 23 and 40 to 47, 2 for 8 to 15 and 48 to
55, and 3 for 0 to 7 and 56 to 63.

.. list-table::
   :header-rows: 1

   * - case
     - ``clk`` cycles
     - at ``R`` = 4, 714 ps
   * - window alone in the pipeline, first of its slot
     - exactly 178 + ``R`` + 6 ``k``
     - 182 to 200, 129.9 to 142.8 ns
   * - window alone in the pipeline, later window
     - exactly 185 + ``R`` + 6 ``k``
     - 189 to 207, 134.9 to 147.8 ns
   * - under load at the rated rate, ``corr_ready`` high, ``n`` frames
       ahead
     - at least 175 + ``R`` + 6 ``k``, at most 185 + ``R`` + 6 ``k`` + 96
       (``n`` + 1)
     - at least 179 to 197, at most 303 + 96 ``n``

The exact figures hold whatever the window's defects. A window whose tile
load starts while the tiles still run the cube ahead of it can leave up to 3
cycles sooner than alone, because the tiles are already awake: an idle tile
takes a load's first beat 3 cycles after it is offered (the offer registered,
the root clock gate opened, ``ld_ready`` raised), and the alone figures
contain these cycles. Every window thus takes at least 175 + ``R`` + 6 ``k``
cycles, and this floor is read from the RTL (``rtl/tile/rgd_tile_control.sv``
and ``rtl/tile/rgd_tile_load.sv``); no bench run checks it. Above the rated
rate, or while ``corr_ready`` holds frames back, the latency grows with the
queue of complete windows (at most 64) and has no bound of its own. The
rated rate needs rounds of at least three slots in turn; one slot alone is
taken at about one round in 20 cycles. The figures by slot come from a
probe run of the bench on release 1.5's RTL, one first and one later window
alone on each of the 64 slots at ``R`` = 1 and 4, and the same run's
``workload``, ``quarter``, ``single`` and ``back_to_back`` frames (424) keep
at least 39 cycles below the bound of their slot
(``runs/top_10_release_1_5.rst``). The sign-off bench itself checks six
windows alone of slots 40 and 41 (``k`` = 1) exactly, in the run
``directed``, and every frame of the four runs above between 184 + ``R``
and 191 + ``R`` + 96 (``n`` + 1). These two bounds are not the
specification's: its floor is lower and its upper bound depends on the
slot, so a frame that the specification allows could fail the bench, and
no bench case makes a frame below 184 + ``R``.

The idle power figures rest on the clock gates closing (the specification,
section Clocks, resets and modes): the ten stage root gates close 7 cycles after ``rst_n`` rises and
each tile's root gate 9 cycles after it; once the last expected frame has
been taken and no syndrome beat follows, every gate is closed within 2
cycles. APB reads open no gate. ``make stage-gate-check`` asserts these on the
RTL.

Port timing by mode
-------------------

Every budget counts from the mean clock arrival at the block's port
registers. Inputs are driven by a BUFx2 and outputs see 4 fF. The SDC of
each mode (``rgd_top_func.sdc``, ``rgd_top_shift.sdc``,
``rgd_top_mbist.sdc``) states the budgets with the routed tree's port
latency written in, so the chip can time against it directly. The slacks below come from the
sign-off run's slack tables in ``runs/top_05_designed_clock_tree.rst``,
over every mode that times the ports.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - modes
     - worst slack at the block's port paths, setup at SS and hold at FF
   * - ``syn_*``
     - 320 ps of the 714 ps cycle, both directions
     - func, mbist
     - inputs +14.5 ps setup, +21.3 ps hold; ``syn_ready`` +135.6 ps setup,
       +102.6 ps hold
   * - ``corr_*``
     - 285 ps, both directions
     - func, mbist
     - ``corr_ready`` +15.4 ps setup, inputs +23.5 ps hold; outputs +129.1 ps
       setup, +61.4 ps hold
   * - ``apb_*``
     - 5 ns of the ``pclk`` cycle
     - every mode
     - over 4.3 ns setup; +9.3 ps hold
   * - ``scan_*``
     - 5 ns of the 10 ns tester cycle
     - shift
     - ``scan_in`` to the entry lockup latches 0 ps setup with time
       borrowed by the latch (met); +19.3 ps hold

``scan_mode`` and ``scan_en`` are static in func and mbist (held low) and
``scan_mode`` high in shift; the modes' SDCs hold them by case analysis.

Power and IR drop
-----------------

Alternating VDD and VSS bumps at 50 um pitch over the whole block feed its
M9 straps. The limit is 3% per rail at 1.25 times full-load power for the
block's two levels together; the chip's own grid above the bumps is
outside it. The drops of the two levels add, since a tile's grid hangs from the
top's. From release 1.6's run (``runs/table.rst``; ``make ir`` at each level and
``make ir-total``), at 1.25 times full-load power with the workload's
activity at the typical corner:

.. list-table::
   :header-rows: 1

   * - rail
     - top (share 2.25%)
     - tile 5 (share 0.75%)
     - sum (limit 3%)
   * - VDD
     - 5.46 mV, 0.78%
     - 3.76 mV, 0.54%
     - 9.22 mV, 1.32%
   * - VSS
     - 6.97 mV, 1.00%
     - 3.32 mV, 0.47%
     - 10.29 mV, 1.47%

The top's grid draws 105.94 mW at 1.25 times full load, of which the SRAMs'
share is an estimate from the specification's SRAM figures and each SRAM's
measured enable duty; the top's figures rest on that estimate. The worst
nodes are the clock buffers ``clkbuf_3_2__f__017201_`` (VDD, 329.9, 146.1
um) and ``clkbuf_0__017133_`` (VSS, 223.9, 132.3 um) in the top, and tile
5's clock tree buffers (``clkbuf_2_0__f__03386_`` at
37.2, 35.9 um and ``clkbuf_leaf_2__03387_`` at 63.2, 34.6 um in the tile).

.. figure:: images/rgd_top_ir_vdd.png

   VDD drop of the top on M1 at 1.25 times full-load power, the map
   ``VDD.M1.png`` that ``make ir LEVEL=rgd_top`` wrote in the release run, copied
   here. The tiles and SRAMs are drawn as the loads at their pins.

.. figure:: images/rgd_top_ir_vss.png

   VSS drop of the top on M1, the same run.

.. figure:: images/rgd_tile_ir_vdd.png

   VDD drop of tile 5 on M1, fed at the vias from the top's M7 straps onto
   its M6 grid, the map that ``make ir LEVEL=rgd_tile`` wrote in the release
   run, copied here.

.. figure:: images/rgd_tile_ir_vss.png

   VSS drop of tile 5 on M1, the same run.

Power by load, at the typical corner, from gate-level runs of the
testbench on the routed netlists with their parasitics (``make power`` in
release 1.6's run; the full tables, by unit and by SRAM,
are in ``doc/power.rst``). The SRAM figures are estimates from 3.0 mW per
256x128 and 1.8 mW per 256x64 SRAM at an enable every cycle, scaled by each
SRAM's measured enable duty.

.. list-table::
   :header-rows: 1

   * - mW
     - idle
     - quarter load
     - full load
   * - eight tiles
     - 2.84
     - 14.05
     - 56.30
   * - of which their clock networks
     - 2.29
     - 5.89
     - 19.65
   * - top's own cells
     - 3.44
     - 8.40
     - 24.02
   * - of which its clock network
     - 2.70
     - 4.63
     - 10.77
   * - standard cells
     - 6.28 (7.8%, limit 15%)
     - 22.45 (27.9%, limit 40%)
     - 80.32
   * - SRAMs (estimate)
     - 0.00
     - 1.01
     - 4.43
   * - block (estimate)
     - 6.28
     - 23.46
     - 84.75

Idle is no slot live with APB polling, quarter load 16 live slots, full
load all 64 live with 10% defects and one round every 12 cycles. The
sign-off command's power check, which reads the tiles and SRAMs through
their Liberty views and its own settings, passes on the same layout in the
same run; this table does not rest on it.

Views
-----

``make views LEVEL=rgd_tile`` and ``make views LEVEL=rgd_top`` write each
level's views into ``build/LEVEL/views`` from its routed database; ``make
signoff`` builds them from a clean checkout. Release 1.6's views are those
of its release run (``runs/table.rst``).

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - how to read it in
   * - ``rgd_top.gds``
     - the block's GDS, with the eight tiles merged in; the SRAMs are the
       kit's fakeram abstracts, whose GDS is empty
     - merge with the chip's GDS; take the SRAM layouts from the memory
       supplier
   * - ``rgd_top.lef``
     - abstract: outline, pins and obstructions on M1 to M9
     - ``read_lef`` after the technology LEF
   * - ``rgd_top.v``, ``rgd_top.spef``
     - routed netlist and its parasitics at the extraction corner
     - ``read_verilog``, then ``read_spef -path`` on the block's instance
       for flat chip timing
   * - ``rgd_top_func.sdc``, ``rgd_top_shift.sdc``, ``rgd_top_mbist.sdc``
     - each mode's constraints with the routed tree's port latency
     - ``read_sdc`` on the block alone, or as a guide for the chip's budgets
   * - ``rgd_top_slow.lib``, ``rgd_top_typical.lib``, ``rgd_top_fast.lib``
     - the block's timing model at SS, TT and FF, each written in a session
       of its own, without a driving cell on the inputs
     - ``read_liberty`` per corner
   * - ``rgd_tile.gds``, ``rgd_tile.lef``
     - the hardened tile, for a chip that places tiles itself
     - as above
   * - ``rgd_tile_slow.lib``, ``rgd_tile_typical.lib``, ``rgd_tile_fast.lib``
     - the tile's timing model, one session a corner, without a driving
       cell
     - ``read_liberty`` per corner
   * - ``rgd_tile.v``, ``rgd_tile.spef``, ``rgd_tile.sdc``
     - the tile's routed netlist, parasitics and the SDC its views were
       timed with
     - as above

The tile's timing model agrees with flat timing of its routed netlist and
SPEF, path by path over the spine and face ports (``make model-compare`` on
release 1.6's top, in the release run named in ``runs/table.rst``): over
3,880 timed tile pins at SS and 3,944 at FF, the model reads at most 0.4 ps
more setup slack (SS) and 3.0 ps more hold slack (FF) than flat timing, and
at most 5.3 ps less setup slack (at the ``ld_data[60]`` pins). The
project's bounds are +5 ps and -40 ps. Both views are read with clock
reconvergence credit off, since with it on the timer's pin slacks can
carry the credit of another launch; each figure is then a lower bound of
the paths through its pin. The worst face path left is +11.2 ps of setup
(flat; +11.1 ps by the model), the worst port path 0 ps at a scan output
into an exit lockup latch, which borrows, at SS, and 24.0 ps of hold at FF
(both). So the model's optimism is small against flat timing. For the true
margin, trust flat timing (``make flat``), whose worst paths keep the
credit.

What was not checked
--------------------

- SRAM timing and power rest on the kit's fakeram abstracts, which have a
  typical view only; every figure that depends on them is an estimate.
- No metal fill beyond the flow's, no DRC deck beyond the kit's, and no
  LVS of the SRAMs, whose layout is empty here.
- Dynamic IR drop and electromigration were not analysed; the static drop
  is solved at 1.25 times full-load power.
- Crosstalk delay and noise were not analysed; the tools used here have no
  signal-integrity analysis.
- Glitch power is left out: activity comes from zero-delay simulation.
- The global route of the top of release 1.6 ends 9 gcell edges one track
  over the adjusted capacity; detailed routing ends with no violation.
- The mutant check of the top stays open (24 of 30 caught in release
  1.6's run, bar 85%); see the pending list.
- In functional mode ``scan_out`` follows the last flip-flop of its chain
  and has no defined meaning.
- ECO 2 used six spare gates of two groups beside the register bank; no
  spare flip-flop or clock gate has been used by an ECO yet.
