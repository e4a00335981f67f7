Frame latency, clock-gate closing and the top's surviving mutants
=================================================================

This record answers the top's mutant survivors of
``runs/top_05_designed_clock_tree.rst`` with better tests. The RTL, the
constraints and the flow are unchanged from that run (commit d85fa4f): the
work is in the testbench, its case files, the reference model's scripting,
the specification and one new own check.

What changed
------------

- The interface specification has a section Frame latency: from a window's
  last syndrome beat to the first beat of its correction frame, exactly
  184 + ``R`` cycles for the first window of a slot alone in the pipeline and
  191 + ``R`` for a later one, whatever its defects, and at most 191 + ``R`` +
  96 (``n`` + 1) cycles with ``n`` frames ahead, ``corr_ready`` high and the
  stream at its rated rate. It also gives how often the coarse and frame
  stages read their SRAM words per window.
- The bench takes a ``P`` line after an expected frame (low bound, high
  bound, and a step added to the high bound for each frame still expected
  ahead) and fails on a first correction beat outside it.
  ``tests/gen_cases.py`` writes six windows alone in the run ``directed``
  (first and later windows at ``R`` = 2 and 4, with no defect and with a
  string of eleven -x edges whose ends meet only at coarse level 3; the model
  function ``coarse_defects`` shows that level 3 gets defects), and the bound
  on every frame of ``workload``, ``quarter``, ``single`` and
  ``back_to_back`` (424 frames). ``saturate`` and ``backpressure`` run above
  the rated rate or with ``corr_ready`` held back, where no bound is
  claimed.
- The specification (section Clocks, resets and modes) states when the
  clock gates close: the ten stage root gates 7 cycles after ``rst_n`` rises,
  every tile root gate 9 cycles after it, and every gate within 2 cycles
  after the last expected frame has been taken. ``make stage-gate-check``
  (``tests/stage_gate_tb.sv``) asserts this on the RTL, by hierarchical
  reference to the gate enables, with the whole bench in the runs ``idle``,
  ``reset_core`` and ``single``. It is in CI and in ``make signoff``.
- No file outside ``tools/`` names a tool: the simulation macros come
  through ``tools/tools.mk``.

How the figures were found
--------------------------

The exact latencies were measured on the RTL with the bench and then fixed
in the specification: 186 and 193 cycles at ``R`` = 2, 188 and 195 at
``R`` = 4, with and without defects. Over every frame of the runs at the
rated rate (a scratch copy of the case files with an open bound after every
frame), the latency less 193 less 96 for each frame ahead was at most 26
(``workload``, ``single``), 71 (``quarter``) and 47 (``back_to_back``), so
191 + ``R`` + 96 (``n`` + 1) holds with margin. Above the rated rate
(``saturate``) a window with no frame ahead took 2,241 cycles, because the
input writes take the window SRAM bus from the loader, and with
``corr_ready`` held back (``backpressure``) the latency exceeded that form
by up to 896 cycles: the specification claims no bound there.

The gate figures were measured by the stage-gate check itself on the RTL
and are its bounds: reset to closed 7 cycles for every stage gate (two
synchronizer stages, the registered reset copy, the four-cycle hold) and 9
for every tile root gate; after the last correction beat, 2 cycles (the
output gate last, frame and record 1, every other gate already closed). Reads
over APB open no gate; a write that makes a slot live opens the input gate
for one cycle during the access.

Mutants
-------

The mutant check of the sign-off run below catches 25 of 30 mutants over
all modules (bar 26, 85%) and 17 of 20 in control logic (bar 14). The draw
is the same as in ``runs/top_05_designed_clock_tree.rst``, since the RTL did
not change. Every bench run passes with no mutant on.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - ``runs/top_05_designed_clock_tree.rst``
     - this run
   * - 17
     - bit 3 of the next value of the coarse stage's read counter
       (``u_coarse.issued``) inverted
     - survived
     - caught by ``directed``: "first beat of the frame of slot 40 187
       cycles after its last syndrome beat, with 0 frames ahead: expected 186
       to 186" (``mutants/runs/17.log``). Only the six windows alone reach
       it; under load the one cycle is inside the bound.
   * - 26
     - ``u_clk_rst.gate_hold`` decremented with bit 0 held at 0, so the
       stage gates' reset hold never ends
     - survived
     - survived: the gates stay open and every register behind them reloads
       its own value, so no port value changes. The check's simulation is of
       a flattened netlist that Yosys writes (``mutants/mutated.v``, one
       module), and the help forbids a bench that reaches inside ``dut``, so
       the sign-off bench cannot see the gate enables. ``make
       stage-gate-check`` asserts the closing on the RTL instead and fails
       on this change (``hold``, below).
   * - 23
     - tile 5's load unit ``busy`` term held high, so its root gate stays
       open
     - survived
     - survived. An open root gate lets tile 5's ``ld_ready`` rise a cycle
       sooner after an idle gap, but the loader's round beat waits until all
       eight tiles have taken it, and in no bench run did that cycle move a
       later event (every run passes with the mutant on). No case was found
       in which tile 5 alone is the last tile to wake. ``make
       stage-gate-check`` fails on the change made in every tile (``busy``,
       below).
   * - 6
     - tile 4's y-line pairing term at stride 2 in column 0, layer 5, held
       high
     - survived
     - survived. Tried: defects on the west boundary column of tile 4. A
       west-end tile matches every still-active site of column 0 to the west
       boundary at growth step 1 (after the pairs of that step), so column
       0 holds no active site at stride 2 and the term is never read with an
       active site above it.
   * - 13
     - tile 0's east face input ``valid`` held high
     - survived
     - survived. Tried: a cube started late against its neighbours. The top
       starts all eight tiles in the same cycle, only when every back buffer
       is full and every tile done, so no tile can start late; the east halo
       then arrives in the same cycle as the spine halo that tile 0 also
       waits for, and the sequencer acts on a held valid only with a message
       kind that only a real message brings.
   * - 15
     - the clock of exit lockup latch ``u_lockup_2_8`` held high
     - survived
     - survived: the latch's input is tied low in the RTL, while in the
       netlist ``scan_out`` carries the last flop of a scan chain. A bench
       must pass on both (sign-off gatesim), so no value of ``scan_out`` in
       function can be specified, and the latch's held start value is never
       seen.

None of the five left is decided by the check's proof, which would replace
a mutant that changes no output: each proof and spread step runs under a
fixed CPU limit, as its command file shows (``mutants/proofs/proof26.log.cmd``:
``prlimit --cpu=20 --core=0 yosys-abc -c '... dsat -C 1000'``;
``spread26.log.cmd``: ``prlimit --cpu=76 --core=0 yosys-abc -c '... pdr'``),
and each log is empty. The help says "For a large design, patience = N (top
level) multiplies every tool's time-out", and the configuration sets
``patience = 4``; the limit stays at 20 s and 76 s. The row in
``signoff/pending`` starts with 'tool:' for these five.

The control logic survivors are 92 (tile 3's west face output ``valid``
held high), 100 (tile 4's sequencer ``busy`` inverted) and 104 (a tile 4
back-buffer row enable inverted as a condition), as before; the control bar
passes.

Bench runs and coverage
~~~~~~~~~~~~~~~~~~~~~~~

Every bench run passes on the RTL with no mutant on, and in the sign-off
run's gatesim on the synthesized and routed netlists from three random
starts and from all ones. Simulator wall time of each run in the sign-off
bench check (``bench/run.*.log``; both runs on a loaded machine):

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - latency checks
     - seconds, top_05
     - seconds, this run
   * - workload
     - 18,369
     - 128
     - 2.91
     - 2.16
   * - saturate
     - 15,274
     - 0
     - 2.94
     - 1.99
   * - quarter
     - 14,027
     - 32
     - 0.94
     - 0.58
   * - idle
     - 13,397
     - 0
     - 0.15
     - 0.13
   * - single
     - 9,938
     - 72
     - 1.41
     - 1.28
   * - reset_core
     - 9,742
     - 0
     - 0.75
     - 0.69
   * - reset_apb
     - 64,027
     - 0
     - 1.07
     - 1.00
   * - handover
     - 12,669
     - 0
     - 1.50
     - 1.31
   * - backpressure
     - 9,069
     - 0
     - 1.25
     - 1.11
   * - mbist
     - 51,548
     - 0
     - 1.40
     - 0.93
   * - directed
     - 9,321 (7,151 before)
     - 6
     - 0.82
     - 0.64
   * - back_to_back
     - 28,831
     - 192
     - 3.77
     - 3.37
   * - all twelve
     - 
     - 430
     - 18.9
     - 15.2 (help's limit 40)

Coverage over all runs is unchanged: lines 98.9% (1,456 of 1,472), branches
98.7% (680 of 689), bar 90%.

Own check seen to fail
----------------------

``make stage-gate-check`` runs the RTL and four copies with a planted fault,
each of which must fail with its own line:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - first failing line
   * - ``hold``
     - ``gate_hold`` decremented with bit 0 held at 0 (the change of
       mutant 26)
     - ``STAGE GATE FAIL: stage gate input still open 7 cycles after rst_n
       rose, bound 7``
   * - ``busy``
     - the tile load unit's ``busy`` held high in every tile (mutant 23's
       change, made in all eight tiles since the tile RTL is shared)
     - ``STAGE GATE FAIL: tile 0 root gate still open 9 cycles after rst_n
       rose, bound 9``
   * - ``wrap``
     - the reset hold counting on past zero
     - ``STAGE GATE FAIL: stage gate input opened 8 cycles after rst_n rose
       with no syndrome beat, before any APB access``
   * - ``drain``
     - the output stage gate held by ``corr_last``
     - ``STAGE GATE FAIL: stage gate output still open 814 cycles after the
       last correction beat, up to the end of the run, bound 2``

The run
-------

``make signoff`` ran in a fresh clone of commit 5b193a5 (build folder empty,
eight threads for the layout, ``-j 4`` for each sign-off run). Its first
invocation built both levels from RTL to GDS and passed the tile's sign-off
and every step before the top's sign-off, which the kernel stopped for lack
of memory after 10 minutes: a top ``--release`` run, the tile's release run
and a CI run had been started beside it. The release run was stopped, and
a second invocation in the same checkout, with every layout stage up to
date (0.0 minutes each), ran every step again: 28 of 28 passed, 0 listed misses, 0 failed, in 147
minutes (the top's sign-off 81.1 minutes, beside the top's release run). The commits
after 5b193a5 change documents and records only.

Both layouts are byte-identical to those of
``runs/top_05_designed_clock_tree.rst`` (``6_final.def`` SHA-1 6641efa36475
for the top, 1bd0c7cf0156 for the tile), and so are the views' LEF,
Liberty, netlists, SPEF and SDC; the GDS files differ only in their time
stamps (KLayout's layout comparison finds the same geometry). Every layout,
timing, power and IR figure of that record stands; the steps below repeat
them.

Sign-off result
---------------

The sign-off command (signoff 1.6d), as ``make signoff`` runs it::

  PASS tile sign-off (build/signoff/logs/03_tile_sign-off.log)
    SIGNOFF PASS rgd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: synth_cells=21854 die_area_um2=5200.9 cell_area_um2=3548 wire_length_um=1.5898e+05
             power_mw=6.9638 setup_slack_ns=0.009891 hold_slack_ns=0.005909
  PASS top sign-off (81.1 min, build/signoff/logs/13_top_sign-off.log)
    OPEN  mutants      1 of 2 items passed, 4763 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 2223 s
    PASS  drc          3 of 3 items passed, 4856 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN rgd_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=45848 die_area_um2=1.1921e+05 cell_area_um2=10980 wire_length_um=8.2764e+05
             power_mw=103.1 setup_slack_ns=0 hold_slack_ns=0.009347

(figure lines shortened). The top's ``setup_slack_ns`` of 0 is the entry
lockup latches in shift mode, which borrow; every flip-flop and SRAM pin has
at least +8.2 ps.

The release bars, ``signoff run --release`` on the same build (``-j 3``,
beside the first invocation for the tile and the second for the top)::

  tile (33 minutes): SIGNOFF PASS rgd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  top (114 minutes):
    FAIL  mutants      1 of 2 items passed, 6778 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rgd_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At a release nothing may be open, so the top's pending mutant row counts as
a failure there.

Own scripts
-----------

Every own step of the second invocation passed; those beside the two
sign-off runs, with the figures they printed:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make stage-gate-check`` (new)
     - pass: ``idle``, ``reset_core`` and ``single`` end with BENCH PASS and
       STAGE GATE PASS; each of the four planted faults fails with its line
       (under Own check seen to fail)
   * - ``make check`` at both levels
     - pass: tile 64.0% starting utilization, 8 chains of 423 to 424 flops,
       SLVT 28.1%, 99.7% of flops gated; top chains of 1,557 to 1,559 flops
       through 8 tile chains each, SLVT 3.7% of 57,979 cells, 97.6% gated,
       channels 9.98 to 10.03 um
   * - ``make xcheck`` (tile netlist, top RTL), ``make xcheck-fault``,
       ``make gate-check``, ``make cube-edge``
     - pass, each planted fault seen to fail
   * - ``make scan-sim``, ``make scan-reset``, ``make scan-reset-fault``
       (routed, both levels)
     - pass
   * - ``make equivalence`` (routed, both levels)
     - pass, scan enable held low
   * - ``make views`` (both levels)
     - built, the same as release 1.0's (see above)
   * - ``make flat``
     - pass: SS setup +6.0 ps, hold +25.4 ps; FF setup +173.3 ps, hold
       +9.0 ps
   * - ``make clock-tree-report``
     - pass: SS insertion 421.5 ps, skew 48.7 ps, top registers from the
       tiles' mean 26.6 ps
   * - ``make model-compare``
     - pass at SS and FF
   * - ``make power``
     - pass: idle 5.374 mW (6.7%), quarter load 21.616 mW (27.1%) of
       79.833 mW at full load; SRAMs 4.429 mW at full load (estimate); the
       table equals ``doc/power.rst`` line for line but for the files' dates
   * - ``make ir`` (top, tile), ``make ir-total``
     - pass: VDD 4.36 + 2.92 mV = 1.04%, VSS 5.98 + 3.33 mV = 1.33% (limit
       3%)

Before and after
----------------

Against ``runs/top_05_designed_clock_tree.rst``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/top_05_designed_clock_tree.rst``
     - this run
   * - top mutants, all modules (bar 26 of 30)
     - 24 of 30; survivors 6, 13, 15, 17, 23, 26
     - 25 of 30; survivors 6, 13, 15, 23, 26
   * - top mutants, control logic (bar 14 of 20)
     - 17 of 20; survivors 92, 100, 104
     - the same
   * - survivor 17
     - the bench's miss: no latency was specified
     - caught by ``directed`` on the frame latency check
   * - survivors 23 and 26
     - power only, no check
     - still survivors; the gate closing is specified and ``make
       stage-gate-check`` fails on their changes
   * - bench runs, sum of simulator wall time (limit 40 s)
     - 18.9 s
     - 15.2 s
   * - frame latency checks in the bench
     - none
     - 430 frames (6 exact, 424 bounded)
   * - coverage, lines and branches (bar 90%)
     - 98.9%, 98.7%
     - 98.9%, 98.7%
   * - top sign-off
     - SIGNOFF OPEN, 28 passed; open: mutants
     - the same
   * - top ``--release``
     - SIGNOFF FAIL, failed: mutants
     - the same
   * - tile sign-off and ``--release``
     - SIGNOFF PASS, PASS
     - SIGNOFF PASS, PASS
   * - layouts
     - top 6641efa36475, tile 1bd0c7cf0156
     - byte-identical

Not run or failing
------------------

- The top's mutant check stays open at 25 of 30 (bar 26), on its 'tool:'
  row of ``signoff/pending``: no bench can reach the five survivors, and
  the check's proof, which would replace them, does not finish under its
  fixed CPU limit.
- No own proof stands in for the undecided proofs; for 23 and 26 the
  stage-gate check shows the gates' closing that those changes break, which
  is not a proof that they change no output.
- Global routing of the top ends 5 gcell edges one track over; on its row
  of ``signoff/pending``, unchanged.
- ``signoff run --release`` at the top: SIGNOFF FAIL, failed: mutants only.
- The stage-gate check reads two of the bench's own variables (its queue of
  expected frames and its beat index) by hierarchical reference; a change
  of their names stops it compiling, which fails the check.
- No dynamic IR drop, electromigration, crosstalk or glitch power; SRAM
  timing and power rest on typical-only abstracts and are estimates.
- CI (``.ci/run``) on a clean clone of 5b193a5 with an empty HOME: 29
  steps passed in 38.7
  minutes, with the first invocation of this run and the tile's release run
  beside it on the same machine.
