Release 1.6: scan chain ends and the layout's flat timing margins
==================================================================

Release 1.6 lays out the top again, from release 1.5's RTL, on release
1.3's tile. Release 1.5's layout failed two of the project's own checks
that release 1.4's passed: the scan load and reset check (``make
scan-reset LEVEL=rgd_top``) and flat timing at SS (``make flat``). Both are
mended in this one layout, by the scan stitch (commit 28394f5) and by the
layout's constraints (commit ebec3d4); the RTL, the sign-off modes' SDCs
and the tile are unchanged. Figures come from the release run, ``make
signoff`` with ``SIGNOFF_RECORD=1`` and ``SIGNOFF_TILE=0`` in a fresh clone
of commit 0113e17 with an empty build folder (``runs/table.rst``).

Scan chain ends
---------------

The stitch cut the core into eight strips and ran each chain up the left
half of its strip and down the right half, so a chain ended on whichever
flop stood last in its strip. In release 1.5, chain 6 ended on
``g_chain[0].u_west_stage.return_data[84]``, a data register without reset
that takes the SRAM's read data. After a scan load and the core reset it
took the SRAM model's unknown read data and held it, so ``scan_out[6]``
stayed unknown (``runs/top_10_release_1_5.rst``). Release 1.3's chains
happened to end on registers that a reset makes known.

The stitch now ends every chain on a flop chosen by a rule
(``SCAN_CHAIN_END_RESETS`` in the top's configuration; the tile's stitch is
unchanged). It holds the QN outputs of the core reset's registered copies
in ``u_clk_rst`` low, as while the reset is asserted, and ``scan_en`` and
``scan_mode`` low, and lets the timer propagate these constants through the
cells' Liberty functions, with every other register, port and macro output
unknown. A flop qualifies when its D input then takes a constant and its
fan-in up to the registers reaches no SRAM or tile, so that after a reset
of the APB side alone it takes no unknown read data or tile output either.
The last qualifying flop of each chain's order moves to the chain's end; the
other flops keep their order. Of the top's 12,462 flops, 1,385 take a
constant at D with the reset held, against 28 without it (a count on
release 1.6's floorplan database); their fan-in check comes on top.

.. list-table::
   :header-rows: 1

   * - chain
     - last flop
     - flops it moved past
     - distance from the flop before it
   * - 0
     - ``g_chain[1].u_west_stage.return_valid``
     - 385
     - 18.1 um
   * - 1
     - ``u_coarse.x_edges[96]``
     - 153
     - 24.7 um
   * - 2
     - ``u_corr_out.corr_data[6]``
     - 25
     - 48.5 um
   * - 3
     - ``g_chain[1].u_east_stage.return_valid``
     - 85
     - 9.3 um
   * - 4
     - ``u_frame.frame_ce[0]``
     - 521
     - 161.7 um
   * - 5
     - ``u_corr_out.corr_data[40]``
     - 197
     - 60.5 um
   * - 6
     - ``u_corr_out.corr_data[35]``
     - 40
     - 62.5 um
   * - 7
     - ``g_chain[2].u_east_stage.return_valid``
     - 254
     - 14.4 um

The distances are Manhattan, between cell corners in the routed DEF. Every
chain keeps 1,557 to 1,559 of the top's flops (``make check``).

In the release run, ``make scan-reset LEVEL=rgd_top`` passes all six of
its runs, where release 1.5's failed the second and never reached the
rest. The reference, the synthesized netlist started unknown, has 28,974
of the 39,542 flops known after the core reset and 164 after the APB
reset; after each load every flop is known, and after each reset none of
them is wrong and no control output, ``scan_out`` among them, is unknown in
334 ``clk`` samples (327 after the APB reset) and 21 ``pclk`` samples::

    SCAN RESET PASS: random load, core reset
    SCAN RESET PASS: ones load, core reset
    SCAN RESET PASS: zeros load, core reset
    SCAN RESET PASS: random load, apb reset
    SCAN RESET PASS: ones load, apb reset
    SCAN RESET PASS: zeros load, apb reset

Its criteria are unchanged. ``make scan-reset-fault LEVEL=rgd_top``, the
same check on a routed copy without the reset of ``u_loader.busy``, still
fails as it must::

    49488.201 ns: u_loader.busy: QN is 0 after the reset, 1 in the reference
    SCAN RESET FAIL: 1 faults after a zeros load and the core reset

Flat timing at SS
-----------------

Release 1.5's flat timing failed at SS on two counts (``runs/top_10_release_1_5.rst``):

- The input port path ``syn_data[59]`` to ``u_syn_in.skid_data[0][59]``
  read -2.9 ps. The port budgets count from the mean clock arrival over the
  registers that a timing session sees. Flat, that includes the tiles'
  27,080 registers, whose clock arrives later than the top's own; the
  layout, which sees the tiles as macros, counted from a mean 9.8 ps
  earlier and left the path +6.9 ps.
- The spine face paths from the north row to the south row read down to
  -16.7 ps (``u_tile_5`` to ``u_tile_1``). ``make flat`` reads each face
  path as a lower bound, without clock reconvergence credit; on a face path
  that credit is 10% of the clock path that the two tiles share, 23 ps
  there, which the layout's timing counted. The north tiles' clock pins
  also stood about 12 ps later than the south tiles'.

The layout's constraints (``constraints/rgd_top/flow.sdc`` and
``ports.sdc`` in mode ``layout``) now give the core clock's input ports 15
ps less budget than sign-off, and the paths that the tiles capture 30 ps
more setup uncertainty (51 ps on the tiles' clock pins in place of the
clock's 21 ps), so the layout's repair holds those paths with the margins
that flat timing takes away. The sign-off modes' SDCs are unchanged.

In the release run ``make flat`` passes at both corners, with its
criteria unchanged::

    SS: setup WNS 0.0 ps, 0 violators; hold 22.0 ps
    FF: setup 141.9 ps; hold 7.7 ps, 0 violators

The 0.0 ps at SS are the scan exit lockup latches (``u_lockup_5_8``,
``u_lockup_7_8``), which borrow by design; the worst other endpoints are
SRAM write data pins behind the memory test's select (+8.2 ps). The
input ports reach the skid registers and a few clock gates, none of them
below +12.2 ps at SS (the worst, ``u_syn_in.skid_data[0][112]``), so every
input port path keeps at least that; the endpoint of ``syn_data[59]``,
which read -2.9 ps, is not among the worst. The face paths, read without the credit:

.. list-table::
   :header-rows: 1

   * - face links
     - release 1.5, worst setup at SS
     - release 1.6, worst setup at SS
     - release 1.6, worst hold at FF
   * - spine, north row to south row
     - -16.7 ps (``u_tile_5`` to ``u_tile_1``)
     - +11.3 ps (``u_tile_7`` to ``u_tile_3``)
     - +176.9 ps
   * - spine, south row to north row
     - +9.5 ps
     - +16.3 ps (``u_tile_2`` to ``u_tile_6``)
     - +177.9 ps
   * - east and west, within a row
     - +126.5 ps
     - +108.7 ps
     - +104.7 ps

The tile model comparison (``make model-compare``) passes with the same
bounds as before: at SS the model is at most 0.4 ps optimistic and 5.3 ps
pessimistic, worst face path +11.2 ps flat and +11.1 ps by the model; at FF
at most 3.0 ps optimistic, hold 24.0 ps on both. The clock tree across the
hierarchy (``make clock-tree-report``) passes: SS insertion 460.5 ps and
skew 62.2 ps, tile pins 247.8 to 270.9 ps from the port (skew between them
23.1 ps against 30), FF 290.4 ps and 46.4 ps.

Layout
------

The top was built from release 1.5's RTL with the new stitch and layout
constraints; the tile is release 1.3's (checksum 0541c22e3399, ``make
release-check``). The new top's final DEF has checksum 0c0328f4c33f, equal
in the release run, in the build that wrote ``flow/release/release_1.6.sha1``
and in a build at 7bedcc1, whose stitch differs only in its messages. Its
outline, pins and pin order are release 1.2's (the sign-off frozen table, 4
of 4). The flow's own last report, timed with the layout's margins, ends
at -0.55 ps, which is within those margins.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5's top
     - release 1.6's top
   * - cells after synthesis (sign-off count)
     - 46,025
     - 45,863
   * - routed cells, with 688 spare cells (``make check`` on the routed DEF)
     - 83,542
     - 84,138
   * - SLVT share of routed cells
     - 15.7%
     - 15.5%
   * - global route, gcell edges over by one track
     - 32
     - 9
   * - detailed route violations
     - 0
     - 0
   * - sign-off setup at SS, flops, SRAM pins and ports, func; mbist
     - +6.9 ps; +6.9 ps
     - +13.4 ps; +20.8 ps
   * - sign-off hold at FF, every mode
     - +5.1 ps
     - +8.4 ps
   * - flat timing, setup at SS and hold at FF
     - -2.9 ps; +8.4 ps
     - 0 ps at the lockup latches, +8.2 ps elsewhere; +7.7 ps
   * - clock insertion and skew at SS across the hierarchy
     - 458.3 ps; 62.5 ps
     - 460.5 ps; 62.2 ps
   * - clock insertion and skew at FF
     - 285.2 ps; 44.6 ps
     - 290.4 ps; 46.4 ps
   * - setup endpoints with 20 ps at SS
     - 31,002 of 31,190
     - 31,148 of 31,190
   * - power at TT: full load, idle, quarter load
     - 80.37 mW; 8.0%; 28.0%
     - 80.32 mW; 7.8%; 27.9%
   * - static IR drop, VDD and VSS, both levels
     - 1.38%; 1.72%
     - 1.32%; 1.47%

The sign-off setup figures leave out the scan lockup latches, at 0 ps by
borrowing in both releases, and are read from the sign-off run's slack
tables (``timing/MODE/SS/sta.tsv``). Release 1.5's record gave its
sign-off setup as +19.1 ps; its own slack tables give +6.9 ps in func and
mbist, at the input port path from ``syn_data[59]``, and +8.2 ps on the
spine face path from ``u_tile_5`` to ``u_tile_1``.

Sign-off
--------

The release run, ``make signoff`` with ``SIGNOFF_RECORD=1`` and
``SIGNOFF_TILE=0`` in a fresh clone of 0113e17, built both levels (the
tile 2.5 min, the top 9.5 min), held them to their checksums, built release
1.2's starts and then ran the top's sign-off beside the own scripts. Its
first 40 steps all passed. The top's sign-off ran 149.9 min with a peak of
21.5 GiB summed over its processes, and wrote its 18 figures to
``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed, 504 s
    PASS  slack        54 of 54 items passed, 2043 s
    PASS  routing      6 of 6 items passed, 3770 s
    OPEN  mutants      1 of 2 items passed, 8700 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 8976 s
    SIGNOFF OPEN rgd_top (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw is release 1.5's, since the RTL is unchanged, with the same
survivors (6, 13, 16, 23, 27 and 31) and the same two proved equivalent;
mutant 25, caught by a failing run in release 1.5, now hangs its run, which
also counts as caught. The proofs still run under ``prlimit --cpu=20``, so
the 'tool:' row stands. The tile was not signed off again: its layout
equals release 1.3's (checksum 0541c22e3399), which release 1.4's run
signed off.

Every own script passed in this run: flat timing and the top's scan load
and reset (above), the layout checks and their fault, the reset checks on
the RTL, netlists and routed netlists with their faults, the register bank
check, the gate checks, scan shift at both levels, the tile's scan load and
reset, equivalence of both routed netlists, the clock tree report, power,
IR of both levels, the tile model comparison, the endpoint counts, release
1.2's starts and the port places check.

The make's last step, the top's release bars (``signoff run
signoff/rgd_top.toml --release -j 4``), starts once the top's sign-off has
ended, so that two top-level sign-off runs do not share the machine's
memory. In this run it was cut short by a restart of the machine, after
26 checks had passed, frozen 4 of 4, slack 54 of 54 and gatesim 24 of 24
among them, with its mutant and DRC checks still running.

Second release run
------------------

``make signoff SIGNOFF_TILE=0`` (no record) in a fresh clone of b92a939,
whose changes after 0113e17 are documents alone, on a new machine with an
empty build folder:

- The tile and top layouts were rebuilt to the recorded checksums
  (0541c22e3399, 0c0328f4c33f), and the same 40 steps passed before the
  release bars, with the same figures: flat timing SS setup 0.0 ps (exit
  lockup latches u_lockup_5_8 and u_lockup_7_8), FF hold 7.7 ps; clock
  insertion 460.5 ps and skew 62.2 ps at SS, tile pin skew 23.1 ps; IR
  VDD 1.32% and VSS 1.47%; model comparison 5.3 ps largest difference,
  0.4 ps largest optimism; endpoints 31,148 of 31,190 with 20 ps; the top's
  scan load and reset passing and its planted fault failing.
- Top sign-off: 156.7 min, peak 21.8 GiB, SIGNOFF OPEN, 29 passed (the
  record check 20 of 20 against runs/signoff.csv, frozen 4 of 4, DRC 3 of
  3), open: mutants, 24 of 30. The check set mutant 31 aside by its rule
  this time and drew 32 in its place (u_clk_rst.u_gate_record's enable
  stuck at 1, which only holds a clock gate open), which survived; the
  other survivors are 6, 13, 16, 23 and 27 as before. The proofs' command files still hold ``prlimit --cpu=20`` (fifteen) and
  ``prlimit --cpu=76`` (one), and their logs are empty, so the 'tool:' row
  stands.
- Release bars: 141.4 min, peak 22.8 GiB, SIGNOFF FAIL, 29 passed (frozen
  4 of 4, DRC 3 of 3, slack 54 of 54, gatesim 24 of 24), failed: mutants
  alone, 24 of 30 against the bar of 85%, with release 1.5's survivors
  (6, 13, 16, 23, 27 and 31).

CI, ``.ci/run`` on a clean clone of aebdb53 with an empty HOME, passed all
31 steps in 53.4 min beside the first release run's release bars, and on a
clean clone of b92a939 all 31 steps in 53 min beside the second release
run; the first one's release checksum
step confirms that the stitch at 7bedcc1, whose messages alone differ from
0113e17's, builds the same top.
