Designed top clock tree, outline goals, closure and the release run
===================================================================

Both levels were built from a clean clone at commit d85fa4f by ``make
signoff`` (build folder empty, eight threads for the layout, ``-j 4`` for
each sign-off run), which also ran every own script. The whole run took
199.5 minutes, with the release runs beside it on the same machine. The tile's RTL and netlist are those of
``runs/top_04_signoff_config.rst``: the root-gate assertions added to its RTL
are not synthesized, and the synthesized netlist came out byte-identical.

Outlines
--------

The specification's goals on the die area hold at both levels, from the
sign-off run's goals check: the tile is 5,200.86 um2 (goal at most 5,250,
72.14 x 72.09 um) and the top 119,214 um2 (goal at most 120,000, 427.842 x
278.640 um). No change of this record needed more area.

Clock tree of the top
---------------------

The stock tree builder had driven the eight tile clock pins from a macro
tree of its own, and the SRAM clock pins hung one to four buffers below the
register leaves, 30 um a buffer. The SRAMs far from any register (the
windows at the die's edges) were clocked up to 82 ps after the top's
latest flip-flop, which gave 120.9 ps of skew across the hierarchy.

The tile and SRAM clock pins now leave the clock net before the stock
tree is built (``flow/rgd_top/macro_clock_detach.tcl``), so that it clocks
the registers and clock gates alone, and ``flow/rgd_top/clock_tree.tcl``
builds the rest:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - place
   * - trunk
     - two BUFx16f
     - at the north port and at the spine, in the central channel
   * - spine
     - the stock tree's root, the H-tree's root, and the always-enabled gate
       one level up the stock tree
     - north logic band, at the middle
   * - H-tree
     - root, two arms, four column branches
     - north logic band, at the middle of each half and of each column
   * - tile leaves
     - a driver for each north tile; a repeater through the SRAM band, in a
       pin channel or an island, and a driver for each south tile
     - beside each tile's clock pin
   * - SRAM tree
     - root at the always-enabled gate, two arms, twelve leaf drivers
     - one leaf for each pin channel's pair and for each row of pins in an
       island
   * - pads
     - 15 BUFx4 (23.5 ps each at SS)
     - at a branch's root for what all its sinks lack, then in front of a
       sink

Each branch is padded against the registers' mean arrival: the tile pins
by the insertion of the tile's timing model (the mean of its earliest and
latest clock tree path, with the late derate), the SRAM pins to the mean
itself. The flow log of the build::

  [INFO FLW-0061] a pad adds 23.5 ps
  [INFO FLW-0056] registers 394.7 ps, SRAM pins 409.5 ps on average
  [INFO FLW-0057] always-enabled gate clocked 24.2 ps earlier
  [INFO FLW-0056] registers 395.0 ps, SRAM pins 379.6 ps on average
  [INFO FLW-0058] pass 0: registers 395.0 ps, tile pins 180.8 to 213.8 ps (target 214.1), SRAM pins 369.1 to 398.7 ps
  [INFO FLW-0058] pass 1: registers 395.0 ps, tile pins 204.3 to 213.8 ps (target 214.1), SRAM pins 382.0 to 404.8 ps
  [INFO FLW-0058] pass 2: registers 395.0 ps, tile pins 204.3 to 213.8 ps (target 214.1), SRAM pins 388.0 to 406.8 ps

``doc/images/rgd_top_routed.png`` shows the routed top with its clock nets.

.. list-table:: Clock across the hierarchy (``make clock-tree-report``)
   :header-rows: 1

   * - figure
     - top_04, stock tree (SS)
     - this run (SS)
     - this run (FF)
     - limit
   * - insertion, port to any register or SRAM pin
     - 484.2 ps
     - 421.5 ps
     - 256.9 ps
     - 650 ps
   * - skew over every register and SRAM pin
     - 120.9 ps
     - 48.7 ps
     - 35.3 ps
     - 120 ps
   * - SRAM clock pins
     - 390 to 484 ps
     - 391.4 to 404.0 ps
     - 249.1 to 256.8 ps
     -
   * - the top's registers
     - 363 to 402 ps
     - 372.8 to 421.5 ps
     - 221.6 to 256.9 ps
     -
   * - insertion, port to a tile pin
     - 201.0 ps
     - 228.4 ps
     - 145.1 ps
     - 280 ps
   * - skew between tile pins
     -
     - 12.1 ps
     - 11.9 ps
     - 30 ps
   * - skew inside a tile
     -
     - 14.8 ps
     - 11.7 ps
     - 50 ps
   * - the top's registers from the tiles' mean
     - 112.6 ps
     - 26.6 ps
     - 23.2 ps
     - 40 ps
   * - hold buffers added after the tree (flow)
     - 8,153
     - 3,063, then 2,431 at global route and 572 after detailed route
     -
     -

The report passes at both corners (``make clock-tree-report``, step 22 of
this run, and a run on an identical build before it).

Global routing
--------------

With the designed tree, the global route stage ended 12 gcell edges over
the adjusted capacity, one track each, after the incremental route that
follows timing repair (7 after its first route). Every edge is horizontal,
at the edges of SRAMs: the logic bands above frame 0 and window 7, the pin
edge of the dmap pair, and the band under frame 3. These are where the
bands carry the window SRAMs' buses past the middle of the spine, and where
the island mouths meet them. Five changes were each built on the designed
tree:

.. list-table::
   :header-rows: 1

   * - change
     - edges over after the first route
     - edges over at the end
     - kept
   * - none (the designed tree alone)
     - 7
     - 12
     -
   * - island mouths at half density during global placement
     - 11
     - 12
     - no
   * - dmap and frame stacks 4.32 um apart (was 1.92 um)
     - 36
     - 15
     - no
   * - M6 straps at half the density
     - 8
     - 12
     - no
   * - middle SRAMs moved so that their pin edges lie off the router's grid
       lines
     - 4
     - 22
     - no
   * - the finished netlist routed again in full at the end of the stage
       (``flow/rgd_top/route_final.tcl``), 100 passes at most
     - 7
     - 5
     - yes

The stage's last incremental route, after power recovery, gets only three
passes; the full route over the finished netlist settles where it can. A
further incremental route of up to 100 passes after it left the same 5
edges. Each of the five is at an SRAM edge, where the macro's obstructions
narrow a 0.57 um gcell to 7 to 25 horizontal tracks:

.. list-table::
   :header-rows: 1

   * - gcell (um)
     - tracks used of the capacity
     - place
   * - 205.2, 146.5
     - 8 of 7
     - west of ``u_dmap_0``, at its pin edge
   * - 221.7, 137.9
     - 15 of 14
     - the 1.92 um gap between ``u_dmap_0`` and ``u_dmap_1``
   * - 207.5, 183.0
     - 21 of 20
     - north edge of ``u_dmap_0``, in the north band
   * - 151.1, 195.5
     - 24 of 24, reported one over
     - north band, west of ``u_frame_0``
   * - 294.1, 95.2
     - 23 of 25, reported one over
     - south band, under ``u_win_9``

Detailed routing ends with no violation. Wider logic bands would give the
horizontal tracks that are short, but one more 2.16 um step in either band
takes the die to about 120,140 um2, over the 120,000 um2 outline goal. The
item stays in ``signoff/pending`` with this figure.

Mutants
-------

The top's sign-off configuration now has ``patience = 4``, which
multiplies every tool's time-out. It changed nothing: the check still
caught 24 of 30 over all modules (bar 26) and 17 of 20 in control logic (bar 14), with "0 others proved
equivalent". Its proof commands (``mutants/proofs/*.log.cmd`` in the run's
folder) run each proof under a fixed CPU limit of 20 s, and each spread step
under 76 s, and that limit does not grow with patience; the proofs' logs are
empty. The survivors are the same six as in
``runs/top_04_signoff_config.rst``, and 92, 100 and 104 in control logic.

Each survivor was analysed by reading the RTL; every bench run passes with
each of them on (``mutants/runs`` in the run's folder):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what it does at the ports
   * - 6
     - line pairing at stride 2 in column 0 of tile 4
     - none: tile 4 has the west boundary, so every site still active at
       x = 0 is matched to it at step 1 and the line is empty from step 2
       on
   * - 13
     - a face input's valid held high
     - none: the sequencer acts on a face message only with its kind,
       which changes only when a real message arrives, and all tiles start
       their cubes together, so the held valid never meets a kind that it
       was not sent with
   * - 15
     - the clock of the exit lockup latch ``u_lockup_2_8`` held high
     - none in function: the latch's input is tied low in the RTL, and the
       chain through it exists only in the scan netlist, where ``make
       scan-sim`` flushes it
   * - 17
     - bit 3 of the next value of the coarse stage's read counter
       (``u_coarse.issued``) inverted
     - by reading of the RTL, the stage's first frame read leaves one cycle
       later and reads may repeat while it waits for its words, which it
       counts apart; the outputs still match the reference model and every
       bench run passes, since no run checks an exact cycle. Only an
       exact latency check would catch it, and the specification fixes no
       exact latency. This is the bench's miss.
   * - 23
     - a tile load unit's busy term held high
     - none: the loader always finishes tile 4's load before it starts
       tile 5's, so the held term never holds a load back
   * - 26
     - the stage clock gates held open after reset
     - none but power: every register behind them reloads its own value
       while its enable is low

The design and the bench were not changed to remove any of them. The row
of ``signoff/pending`` starts with 'tool:' for the proofs that the command
does not decide, and names 17 as the bench's miss.

Weaknesses closed by runs
-------------------------

.. list-table::
   :header-rows: 1

   * - weakness
     - run on this build
     - result
   * - no assertion that a tile takes no load beat and no face message while
       its root gate is closed
     - the tile's RTL asserts it outside synthesis, in every bench run of
       both levels' sign-off; ``make gate-check`` plants three faults
     - pass: every bench run of both sign-off runs ran with the assertions;
       each of the three planted faults (a load beat taken, a face message
       consumed, a face message lost while the gate is closed) fires its
       assertion
   * - a scan load followed by each reset alone, in four states
     - ``make scan-reset`` at both routed levels, loads of all ones and all
       zeros, then ``rst_n`` alone or ``presetn`` alone
     - pass: tile 3,385 of 3,385 flops at their reset value after ``rst_n``;
       top 39,542 flops, 28,976 reset by ``rst_n`` and 164 by ``presetn``,
       none wrong, every control output known; random, all-ones and
       all-zeros loads
   * - the netlist reset check not seen to fail on a lost reset
     - ``make xcheck-fault LEVEL=rgd_tile`` and ``make scan-reset-fault
       LEVEL=rgd_top`` on a copy with one reset removed
     - pass: the tile's check fails on the copy (3,600 unknown or wrong
       control outputs), and the top's scan-reset check fails on the copy
       (``u_loader.busy`` 0 after the reset, 1 in the reference)
   * - the tile's ``CUBE_EDGE`` default equal to the top's, unchecked
     - ``make cube-edge``, which also runs on a copy with the tile's default
       changed
     - pass: 8 in the top, the tile and the tile's flow settings; the copy
       with 6 fails
   * - the tool list kept outside ``tools/``, with the equivalence tool missing
     - ``tools/required.txt``, read by ``.ci/run``
     - every tool the build calls is listed, the equivalence checker with them

Timing
------

Setup at SS and hold at FF are met in every mode at both levels, from the
sign-off slack tables of this run (worst endpoint of each; TT lies between):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS
     - hold at FF
   * - tile, func
     - +9.9 ps
     - +5.9 ps
   * - tile, shift
     - +4,392.9 ps
     - +5.9 ps
   * - top, func
     - +8.2 ps (flip-flops and SRAM pins), +56.1 ps (latches)
     - +9.3 ps
   * - top, shift
     - 0 ps at the entry lockup latches, which borrow; +4,199.7 ps elsewhere
     - +9.3 ps
   * - top, mbist
     - +13.5 ps
     - +9.3 ps

Flat timing of the routed top with the eight routed tiles (``make flat``,
step 21): setup +6.0 ps and hold +25.4 ps at SS, setup +173.3 ps and hold
+9.0 ps at FF, with no unconstrained endpoint. Every face path between
tiles is included, 1,340 bits in 20 links: at least +16.8 ps of setup at
SS (tile 2's south face into tile 6, through five repeaters) and +141.3 ps
of hold at FF.

The five worst setup endpoints of the top in func mode at SS (``make
worst-paths`` on the sign-off run's slack table and the routed DEF). The
north-edge ports are at y = 278.6 um; the north logic band, between the
north tiles (from y = 205.2 um) and the SRAM band, holds the port
registers. A port is placed at its pin, an instance at its origin (an SRAM's
or a tile's lower-left corner):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - at (um)
     - end
     - at (um)
   * - +8.2
     - ``u_mbist.test_select$_DFF_P_/QN``
     - 194.5, 182.5
     - ``u_win_12.u_ram/wd_in[109]``
     - 349.9, 97.2
   * - +11.9
     - ``u_mbist.test_select$_DFF_P_/QN``
     - 194.5, 182.5
     - ``u_win_15.u_ram/wd_in[96]``
     - 410.0, 97.2
   * - +12.6
     - ``u_mbist.test_select$_DFF_P_/QN``
     - 194.5, 182.5
     - ``u_win_14.u_ram/wd_in[20]``
     - 388.3, 97.2
   * - +13.5
     - ``u_tile_3/res_data[52]``
     - 301.1, 1.1
     - ``u_result_slice_3.res_data[52]$_DFFE_PP_/D``
     - 191.6, 101.2
   * - +13.8
     - ``u_tile_7/res_data[52]``
     - 301.1, 205.2
     - ``u_result_slice_7.res_data[52]$_DFFE_PP_/D``
     - 196.6, 126.6

The first three start at the memory test's SRAM select register in the
middle of the north band and end at the write data pins of window SRAMs
12, 15 and 14 at the east end of the SRAM band, 240 to 300 um away in
Manhattan distance; the
other two run from the result ports of tiles 3 and 7 (the east column,
pins on their spine edge) to their result slices in the middle of the band.
The SRAM paths rest on the SRAMs' typical-only views and are estimates.

Sign-off result
---------------

The sign-off command (signoff 1.6d), as ``make signoff`` runs it::

  PASS tile sign-off (12.0 min, build/signoff/logs/03_tile_sign-off.log)
    SIGNOFF PASS rgd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: synth_cells=21854 die_area_um2=5200.9 cell_area_um2=3548 wire_length_um=1.5898e+05
             power_mw=6.9638 setup_slack_ns=0.009891 hold_slack_ns=0.005909
  PASS top sign-off (92.5 min, build/signoff/logs/13_top_sign-off.log)
    OPEN  mutants      1 of 2 items passed, 5540 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 5535 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN rgd_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=45848 die_area_um2=1.1921e+05 cell_area_um2=10980 wire_length_um=8.2764e+05
             power_mw=103.1 setup_slack_ns=0 hold_slack_ns=0.009347

(figure lines shortened to the main figures). The top's only open check is
the mutant check, on its row of ``signoff/pending``. The top's
``setup_slack_ns`` of 0 is the entry lockup latches in shift mode, which
borrow; every flip-flop and SRAM pin has at least +8.2 ps.

The release bars, ``signoff run --release`` on the same build (an identical
layout in the project's own build folder, ``-j 4`` and ``-j 3``, beside the
run above)::

  tile (26 minutes): SIGNOFF PASS rgd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  top (128 minutes):
    FAIL  mutants      1 of 2 items passed, 7600 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rgd_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At a release nothing may be open, so the top's pending mutant row counts
as a failure there. Every other check passes at both levels.

Own scripts
-----------

Every step of ``make signoff`` passed (27 of 27, 199.5 minutes, with the two release runs and CI beside it on
the same machine); the steps beside the two
sign-off runs:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make check LEVEL=rgd_tile``
     - pass: 64.0% starting utilization, 8 chains of 423 to 424 flops, SLVT
       28.1% of 24,645 cells, 99.7% of flops gated
   * - ``make xcheck LEVEL=rgd_tile``, ``make xcheck``
     - pass on the tile's netlist and the top's RTL
   * - ``make scan-sim`` (routed)
     - pass: tile 8 chains, 984 shifts; top 8 chains, 10,024 shifts
   * - ``make equivalence`` (routed)
     - pass at both levels, scan enable held low
   * - ``make check LEVEL=rgd_top``
     - pass: chains of 1,557 to 1,559 top flops through 8 tile chains each,
       SLVT 3.7% of 57,979 cells, 97.6% of flops gated, channels 9.98 to
       10.03 um
   * - ``make views`` (both levels)
     - built: tile LEF, Liberty at SS, TT and FF (a session each), GDS,
       netlist, SPEF, SDC; top LEF, Liberty, GDS with the tiles merged,
       netlist, SPEF and one SDC a mode
   * - ``make flat``
     - pass, as under Timing
   * - ``make clock-tree-report``
     - pass at SS and FF, as under the clock tree
   * - ``make model-compare``
     - pass: the tile's Liberty against flat timing over 3,880 (SS) and
       3,944 (FF) tile pins, at most 0.4 ps (SS) and 3.7 ps (FF) optimistic,
       at most 38.4 ps (SS) and 27.5 ps (FF) pessimistic, bounds +5 and
       -40 ps
   * - ``make power``
     - pass: idle 5.37 mW (6.7%, limit 15%), quarter load 21.62 mW (27.1%,
       limit 40%), full load 79.83 mW of standard cells at the typical
       corner, clock networks 19.17 mW in the tiles and 10.62 mW at the top;
       SRAMs 4.43 mW at full load (estimate); ``doc/power.rst``
   * - ``make ir`` (top, tile), ``make ir-total``
     - pass at 1.25 times full load: top VDD 0.62%, VSS 0.85% (share
       2.25%); tile VDD 0.42%, VSS 0.48% (share 0.75%); sum VDD 1.04%, VSS
       1.33% (limit 3%); SRAMs 5.54 mW of the top's 105.33 mW, an estimate

Before and after
----------------

Against ``runs/top_04_signoff_config.rst``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/top_04_signoff_config.rst``
     - this run
   * - top sign-off
     - SIGNOFF OPEN, 27 passed; open: mutants, record
     - SIGNOFF OPEN, 28 passed; open: mutants
   * - tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, and PASS with ``--release``
   * - top die area (goal 120,000 um2)
     - 119,214 um2
     - 119,214 um2
   * - top cell area, wire length
     - 11,463 um2, 854,378 um
     - 10,980 um2, 827,642 um
   * - top setup at SS, hold (sign-off)
     - 0 ps (lockup latches), +8.7 ps
     - 0 ps (lockup latches; +8.2 ps at flip-flops and SRAM pins), +9.3 ps
   * - flat timing: setup at SS, hold at FF
     - +8.8 ps, +10.2 ps
     - +6.0 ps, +9.0 ps
   * - face paths: setup at SS, hold at FF
     - at least +28.0 ps, +143.8 ps
     - at least +16.8 ps, +141.3 ps
   * - clock skew across the hierarchy at SS (limit 120 ps)
     - 120.9 ps (fail)
     - 48.7 ps
   * - clock insertion at SS (limit 650 ps)
     - 484.2 ps
     - 421.5 ps
   * - the top's registers from the tiles' mean at SS (share 40 ps)
     - 112.6 ps
     - 26.6 ps
   * - global routing, edges over by one track
     - 3
     - 5 (12 with the designed tree before the final full route)
   * - power at sign-off
     - 103.76 mW
     - 103.1 mW
   * - idle and quarter load, share of full load
     - 7.0% and 27.3% of 80.67 mW
     - 6.7% and 27.1% of 79.83 mW
   * - IR drop at 1.25 times full load, worst rail
     - top 1.36%, tile 0.47%, with the SRAMs' power counted twice (since
       corrected, commit e06e1cf)
     - top 0.85%, tile 0.48%, sum 1.33% (VSS)
   * - mutants, top
     - 24 of 30, survivors 6, 13, 15, 17, 23, 26
     - the same
   * - scan load then reset; lost-reset, root-gate and ``CUBE_EDGE`` checks
     - not run or not written
     - all pass, each seen to fail on its planted fault

Not run or failing
------------------

- The top's mutant check stays open (24 of 30, bar 26), on its 'tool:'
  row of ``signoff/pending``: the proofs that would set aside survivors
  that change no output do not finish, and survivor 17 is the bench's miss.
- Global routing of the top ends 5 gcell edges one track over; on its row
  of ``signoff/pending``.
- ``signoff run --release`` at the top: SIGNOFF FAIL, 28 passed, failed: mutants (the pending row does not count at a release).
- No dynamic IR drop, electromigration, crosstalk or glitch power; SRAM
  timing and power rest on typical-only abstracts and are estimates.
- CI (``.ci/run``) on a clean clone at 7332c89, which changes no layout
  input from d85fa4f: 28 steps passed in 38.9 minutes, with the release run at the
  top and this run's power steps beside it on the same machine.
