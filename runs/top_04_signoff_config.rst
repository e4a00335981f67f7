Top scan flush, sign-off configuration and the own scripts on the routed top
============================================================================

Both levels were rebuilt from the checkout at commit c1056df on eight
threads (tile and top to GDS and views in about five minutes), and the top
was signed off whole with ``-j 6``. The tile's layout is unchanged from
``runs/top_03_routed_signoff.rst``.

Scan flush at the top
---------------------

The flush of the routed top read an unknown ``scan_out`` on all eight chains.
The netlist written from the layout had two drivers on each ``scan_out`` bit::

  .Q(scan_out[0]));                  // exit lockup latch u_lockup_0_8
  assign scan_out[0] = net389;       // last flop of the top's own chain

Stitching moves the port from the exit latch's net to the last top flop,
but that net kept the port's name, so the Verilog writer joined the two
again. The same nets were sign-off's ``structure`` failure on ``drivers``.
The net is now renamed ``scan_exit_N``. ``make scan-sim LEVEL=rgd_top``
then passed on the placed and on the routed top: 4,942 to 4,944 bits a
chain, 10,024 shifts, no mismatch.

Synchronizers and the pclk segment
----------------------------------

With the latches, scan ports and crossings listed in the sign-off
configuration, ``crossings`` still failed::

  fail reset/rst_n: ... stage 1 of 2 (u_clk_rst.u_core_reset_sync.u_sync.sync_first) must feed
       one flip-flop of its own clock and nothing else, and feeds scan_lockup_in, ...sync_second

Stitching looked for a first stage's second stage among the direct loads of
its ``QN``, which reaches the second stage only through an inverter or the
synchronizer's reset gate. No pair was kept together, and the lockup latches
of the pclk segment landed behind both reset synchronizers' first stages.
The second stage is now found by name, the flow stops when it is missing,
and the segment is never entered between the two stages.

Timing changes
--------------

- Hold into the reset synchronizers in shift mode (-35.1 ps at FF on
  ``presetn`` in ``runs/top_03_routed_signoff.rst``): the layout mode now
  takes the resets' shift-mode minimum input delay, so the flow repairs it.
  Giving the layout their maximum delay as well put the input delay under
  the crossing bound (-162.6 ps in the flow), so only the minimum is given.
- Outside shift mode the paths from the entry lockup latches into the
  tiles' ``scan_in`` have no setup check (-18.3 ps at SS on an intermediate
  build), for the reason already given for the ``scan_in`` port. The proof
  is the tile's equivalence check with the scan enable low.

Sign-off result
---------------

The whole run took 66 minutes, most of it DRC and mutants::

  SIGNOFF OPEN rgd_top (not signed off): 27 passed; open: mutants, record
  OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  OPEN  record       fail listed: 9 figures are not in runs/signoff.csv (--record writes them): bench_cube_latency_cycles, ...
  PASS  structure, crossings, equiv, rtl, slack, clocks, drc, lvs, routing, grid, ir, power, gatesim, coverage, bench, ...
  figures: synth_cells=45848 cell_area_um2=11463 wire_length_um=8.5438e+05 power_mw=103.76 setup_slack_ns=0 hold_slack_ns=0.008652

Setup and hold are met in every mode at every corner (worst setup 0 ps at
SS, worst hold +8.7 ps). The top's figures were then written to
``runs/signoff.csv`` by two ``--record`` runs over the checks that give
them. The mutant survivors are 6, 13, 15, 17, 23 and 26 over all modules;
``signoff/pending`` gives the reason for each. Survivors 15 (the exit
lockup latch's clock held high) and 26 (the stage clock gates held open
after reset) change only the scan path and the power, which a bench that
may not look inside the design cannot see.

Project's own scripts on this build
-----------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-sim LEVEL=rgd_top`` (placed and routed)
     - pass, 8 chains of 4,942 to 4,944 bits
   * - ``make check LEVEL=rgd_top``
     - pass: chains of 1,557 to 1,559 top flops, SLVT 3.7% of 57,979
       cells, 97.6% of flops gated, channels 9.98 to 10.03 um
   * - ``make flat`` (SS)
     - pass: setup +8.8 ps, hold +25.4 ps; face paths at least +28.0 ps
       setup
   * - ``make flat`` (FF)
     - pass: setup +177.9 ps, hold +10.2 ps; face paths at least +143.8 ps
       hold
   * - ``make clock-tree-report`` (SS)
     - fail: skew over every register and SRAM clock pin 120.9 ps (limit
       120), top from the tiles' mean 112.6 ps (plan's share 40); insertion
       484.2 ps (limit 650), tile pins 201.0 ps, inside a tile 186.5 ps
   * - ``make clock-tree-report`` (FF)
     - fail: top from the tiles' mean 66.5 ps; skew 80.7 ps
   * - ``make power``
     - pass: idle 5.65 mW (7.0%), quarter load 22.01 mW (27.3%), full load
       80.67 mW of standard cells at the typical corner; SRAMs 4.43 mW at
       full load (estimate)
   * - ``make ir`` (top, tile)
     - pass: top 1.08% (VSS), tile 0.38% at full load, 1.36% and 0.47% at
       1.25 times full load, against shares of 1.8% and 0.6%
   * - CI (``.ci/run``) on a clean clone at c1056df
     - 22 steps passed in 39.6 minutes, with a sign-off run and the power
       runs beside it on the same machine

The clock misses come from the 22 SRAM clock pins, which lie at 390 to
484 ps at SS, while the top's flip-flops lie at 363 to 402 ps and the tiles'
at 364 to 387 ps. One attempt started each far SRAM's clock chain as many
levels above its leaf as the chain has buffers. It brought the skew over
all registers to 96.3 ps, but the top's port registers then spread by 71 ps
at sign-off (limit 35.7 ps). Built on this commit alone, the same change
left the ``syn`` port paths 56.7 ps short of setup at SS and shift-mode hold
on ``rst_n`` 168 ps short (sign-off ``--only clocks,slack``), because the
chains load the upper tree nets that also clock the port registers. It was
not kept.

Global routing ended 3 gcell edges over the adjusted capacity by one track
each (worst 113% at x 205 um, y 149 um, at the dmap column's edge), and
detailed routing ended with 0 violations.

Not run or failing
------------------

- The clock report misses as above, and the H-tree is not built.
- Mutants: 24 of 30 over all modules (bar 26). The survivors are listed
  with their reasons in ``signoff/pending``.
- A scan load followed by a reset has not been simulated.
