Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was worked
as a concrete case, and the plan was fixed before the RTL was written. A second
reading of the plan against the requirements gave findings 12 to 16. The state
column gives what has been run so far. Bench runs are named by their
``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
     - state
   * - 1
     - A core reset while a root gate is closed leaves the gated registers
       unreset, because every register resets synchronously.
     - high
     - Every clock gate is forced open while its local reset is asserted and
       for four cycles after. Reset registers, the tile's ``rst`` register and
       the root-gate sequencers are always on. ``rst_n`` is low for at least 40
       ``clk`` and three ``pclk`` cycles.
     - gate-level runs from random and all-ones starts (sign-off gatesim); the
       four-state reset simulation; ``reset_core`` (reset while tiles idle and
       gated); scan load followed by reset
     - ``reset_core`` passes on the RTL; both levels' sign-off ran every bench
       run on the synthesized and routed netlists from random and all-ones
       starts, and passed; ``make xcheck`` passes on the top's RTL and the
       tile's netlist, and fails on a netlist with one reset removed (``make
       xcheck-fault``); a scan load of random bits, all ones or all zeros
       followed by each reset alone (``make scan-reset``) leaves every control
       output, ``scan_out`` among them, known and every reset flop at its
       reset value at both routed levels, and fails on a routed copy with one
       reset removed (release 1.6's run, ``runs/top_11_release_1_6.rst``); ``make
       stage-gate-check`` shows on the RTL that the ten stage gates stay open
       7 cycles and the tile root gates 9 cycles after ``rst_n`` rises and then
       close, and fails on four copies with a planted fault
       (``runs/top_06_latency_and_gate_closing.rst``)
   * - 2
     - Always-on registers clocked beside the root gate arrive about 270 ps
       before the gated flip-flops.
     - high
     - Always-on registers are clocked through an always-enabled gate of the
       same cell beside the root gate.
     - tile clock-tree report of both branches' insertion; root-gate enable
       slack at SS in the routed tile
     - passes in the routed tile: always-on branch 187.2 ps, gated branch
       183.2 ps at SS, 14.1 ps of skew, root-gate enable slack +304 ps
   * - 3
     - A slot made not live and live again while its last window is queued
       gets the old window XORed into the new job's frame. A live change
       between beats stores half a round.
     - high
     - Slots are idle, live or draining. Live is accepted only from idle, and
       sampled at beat 0. Memories are enabled for live and draining slots.
     - ``handover``
     - passes on the RTL
   * - 4
     - A gated tile holds ``ld_ready`` high, so the first cube after an idle
       gap loses layers. A face message to a gated tile is lost.
     - high
     - ``ld_ready`` is low while the root gate is closed and rises after the
       first gated edge. Face input registers are always on.
     - ``quarter`` (long idle gaps, compared with the model); assertion in the
       tile that no load beat is taken while its gate is closed
     - ``quarter`` passes on the RTL and on both routed netlists; the tile's
       RTL asserts, outside synthesis, that no load beat is accepted and no
       face message consumed or lost while its root gate is closed; every
       bench run at both levels' sign-off ran with the assertions and passed,
       and ``make gate-check`` sees each fire on a planted fault
       (``runs/top_05_designed_clock_tree.rst``)
   * - 5
     - MBIST started at full load loses rounds and frames, and all 22 SRAMs at
       once draw about 59 mW.
     - high
     - The test starts only when every slot is idle and the pipeline is empty,
       else PSLVERR. It tests one SRAM at a time.
     - ``mbist`` (start during traffic refused; a planted fault in SRAM 17
       found after 17 clean SRAMs); ``reset_apb`` (all 22 SRAMs clean)
     - both pass on the RTL
   * - 6
     - An APB write overlapping a short core reset is performed after the
       reset while ``apb_if`` reports PSLVERR, or missed.
     - medium
     - The core ignores a request already high when it leaves reset. ``apb_if``
       ends with PSLVERR only after dropping its request and seeing the
       acknowledge low.
     - ``reset_core``, ``reset_apb`` (reset during an access and an access in
       the first cycle after each reset); ``make reg-bank-check`` (a request
       held high across the release of the register bank's reset must not be
       performed)
     - all pass on the RTL. ``reset_core`` cuts writes with ``rst_n`` before
       and after the core performs them. The request synchronizer has no
       reset, so the guard sees the real request in the first cycle after
       reset; ``make reg-bank-check`` fails on a copy whose synchronizer is
       reset with the bank
   * - 7
     - South tiles' coarse anchors sit on odd global rows, so level 1 pairs
       across the spine are one row off.
     - high
     - Anchors are the corner with the lowest global x, y and t. A south tile's
       local row ``y`` is global ``L-1-y``.
     - ``directed`` (pair across the spine at R = 1 joined only at level 1);
       the model's explanation check in every window
     - the model's check holds in every window; ``directed`` passes on the RTL
   * - 8
     - At ``L`` = 7 coarse blocks are unequal across tile walls.
     - medium
     - The RTL accepts 6 and 8 only and stops elaboration otherwise.
     - elaboration at 7 seen to stop; model self-test at 6 and 8
     - CUBE_EDGE = 7 stops elaboration of both levels; the model self-test
       passes at 6 and 8
   * - 9
     - Sixteen 128-bit read buses to the middle of the band need about 1,180
       of the 1,312 M6 tracks over the SRAMs.
     - high
     - Read and write buses are chained by pair through registered stages.
     - the top's global-route congestion map and overflow at first placement
     - chained in the RTL; the routed top's global routing ends 5 gcell
       edges over the adjusted capacity by one track each, all at SRAM
       edges, and detailed routing ends with no violation; listed in
       ``signoff/pending`` (``runs/top_05_designed_clock_tree.rst``)
   * - 10
     - ``syn_ready`` depends on ``syn_slot`` in the same cycle, leaving 53 ps.
     - medium
     - ``syn_ready`` is a register and a two-beat skid buffer holds the beats.
     - top port timing in ``func`` and ``mbist`` at SS
     - ``syn_ready`` is a register; the routed top's sign-off slack check
       passes in ``func``, ``shift`` and ``mbist`` at SS, TT and FF, the
       ``syn`` input paths with at least +14.5 ps of setup at SS
       (``runs/top_05_designed_clock_tree.rst``)
   * - 11
     - A face path between row neighbours fails hold by about 35 ps at 80 ps
       of skew, unseen by the tile's own sign-off.
     - medium
     - Tile constraints hold face inputs for hold at 80 ps of skew plus OCV.
     - flat timing across the hierarchy, hold at SS and FF on every face path
     - flat timing of release 1.6's top with the eight routed tiles (``make
       flat`` in the release run, ``runs/top_11_release_1_6.rst``): hold at
       FF is at least +7.7 ps on every path and at least 104.7 ps on every
       face path between tiles, and setup at SS at least +11.3 ps on every
       face path, all lower bounds read with clock reconvergence credit off
   * - 12
     - An error between round 7 of one window and round 0 of the next gives one
       defect in each. Each matches a time boundary, so no correction is ever
       written.
     - high
     - The early time boundary is removed. Late-boundary matches invert round 7
       in the window SRAM, which the next window reads as round -1, and that
       window is loaded only after the update.
     - ``directed`` (window-boundary case); ``back_to_back`` (every slot
       sends windows faster than the pipeline, with a carry across each
       boundary); model self-test
     - fixed in the plan, the model and the RTL; ``directed`` and
       ``back_to_back`` pass
   * - 13
     - A core reset in mid-round leaves the beat count misaligned for every
       later round.
     - high
     - ``syn_last`` ends a round and restarts the beat count. A round of the
       wrong length is counted and dropped.
     - ``reset_core``, ``handover`` (malformed rounds)
     - fixed in the plan and the RTL; both pass
   * - 14
     - Scan chains cross between ``clk`` and ``pclk`` with no lockup latch and
       no timing check.
     - high
     - In shift mode both clocks come from one tester clock with no phase
       offset. The ``pclk`` flip-flops form one chain segment with a lockup
       latch at each end, and the crossing is timed.
     - shift-mode timing at the top; scan shift simulation through every chain
     - the ``pclk`` segment is stitched with a lockup latch at each end;
       shift-mode setup and hold pass at the top, and ``make scan-sim`` flushes
       every chain of the routed top, through the tiles, with no mismatch
       (``runs/top_05_designed_clock_tree.rst``)
   * - 15
     - Clearing a live bit during a round lets the rest of the round complete a
       window for an idle slot, or advance a new job's round counter.
     - high
     - The slot stays draining until the round in progress ends, and that round
       is discarded.
     - ``handover`` (live cleared in mid-round)
     - fixed in the plan and the RTL; passes
   * - 16
     - A slot can be made live while the memory test uses the SRAMs.
     - medium
     - A write that sets a live bit during the test ends with PSLVERR.
     - ``mbist``
     - fixed in the plan and the RTL; passes

ECO 1
-----

The first ECO after release 1.1, a write that clears ``CUBE_LAT``, was
reviewed in the same way before it was made, first as clear-on-read of
``DROPPED``, ``MALFORMED`` and ``CUBE_LAT``. The change was narrowed as
listed. The ECO was made by ``eco/eco_1.tcl`` on the routed top of release
1.1, with the sign-off configuration ``signoff/rgd_top_eco1.toml``; both are
in release 1.2's commit (45b8bca). Release 1.3 carries the change in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
     - state
   * - E1
     - Synthesis puts ``cube_latency`` behind its own clock gates, with the
       enable ``rst`` or (``latency_valid`` and ``latency`` >
       ``cube_latency``). An ECO that changes only the data inputs presents 0
       on the D pins during a clear while the gates stay closed.
     - high
     - The ECO script lists, for each changed register, the cell that drives
       its clock pin. Both ``cube_latency`` gates share one enable, and the
       clear is ORed into it; the gate cells keep their places and sinks.
     - equivalence of the ECO's netlist with the patched RTL's synthesis (own
       check and sign-off); the patched bench on the ECO's netlist (sign-off
       gatesim); the frozen table's clock tree item
     - fixed by the ECO; equiv and rtl pass, gatesim passes, clock tree
       unchanged (``runs/top_07_eco1_cube_lat_clear.rst``)
   * - E2
     - Cones replaced by the patched netlist's gates lose the released hold
       buffers, and goals set from the patch's size miss hold buffers and
       rerouted nets.
     - medium
     - The script keeps every released cell and adds 17 gates in front of the
       changed registers, places them with every released cell locked,
       repairs hold on the changed paths with the other cells and nets held,
       and routes only the nets whose pins change. The goals come from its
       trial.
     - hold at FF in every mode in the ECO's sign-off; the frozen figures
       against the goals
     - fixed by the ECO; hold at FF +9.3 ps in every mode, no hold buffer
       needed, 17 cells and 40 nets against goals of 17 and 40
   * - E3
     - Clear-on-read loses counts: a read that the core performs when
       ``presetn`` falls is performed again after the APB reset and returns
       0, and a second reader clears what a job manager reads.
     - medium
     - ``DROPPED``, ``MALFORMED`` and ``WINDOWS`` stay as released, since
       the difference of two reads gives any interval's count. Only
       ``CUBE_LAT`` is cleared, and by a write, which can be repeated without
       loss.
     - ``reset_core`` (a clear as the first access after the core reset, a
       clear during traffic with a read of 1 to 96 after later cubes, a clear
       with no cube since), ``reset_apb`` (two clears cut by ``presetn``, a
       clear as the first access after the APB reset)
     - fixed in the plan; both runs pass on the patched RTL and its
       netlist, and fail on the released RTL
   * - E4
     - An APB reset during a ``TEST_CTRL`` write that the core has already
       performed: the write is reopened after the reset, refused because the
       test runs, and ends with PSLVERR although the test started.
     - medium
     - No RTL change, since the APB interface is frozen. The interface
       specification states the case, with ``TEST_STATUS`` bit 0 as the way to
       tell.
     - ``reset_apb`` (the opening memory test start cut by ``presetn``: PSLVERR,
       ``TEST_STATUS`` shows the test running, and the test ends clean)
     - specified; passes on the patched RTL and its netlist; on the
       released RTL the run passes this check and fails later, at its first
       ``CUBE_LAT`` write

Release 1.3
-----------

Release 1.3 is a new base with ECO 1 in the RTL and spare groups at both
levels. The plan's section on spare cells was reviewed against the
requirements, the earlier findings and the sign-off command's notes on
ECOs, spare cells and frozen tables, and fixed as listed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
     - state
   * - S1
     - With 16 groups of about eight gates a tile, a fix along one wall of
       the match array finds about 32 gates in the four nearest groups, and
       a group 18 um away adds 30 to 50 ps at SS against a tile closed with
       single-digit slack. The top's central island gets about six groups.
     - high
     - A gate-only group at each of the 64 site columns of a tile, and
       gate-only groups about 12 um apart in the top's central island,
       beside the full groups. A change to every element or every slot
       stays a base change.
     - the layout check's group and cell counts and its distances from
       each logic cell to the nearest spare gate and flip-flop; the count of
       setup endpoints at SS with 20 ps of slack (``make endpoint-slack``)
     - fixed in the plan and the layout; tile 16 and 64 groups, at most
       10.6 um to a spare gate, 7,122 of 7,153 endpoints with 20 ps; top
       41 and 28 groups, 31,189 of 31,190 endpoints with 20 ps
       (``runs/tile_05_spare_cells.rst``, ``runs/top_08_spare_cells.rst``)
   * - S2
     - Spare flip-flops behind a functional region gate cannot hold an
       always-on flag, none is on ``pclk``, and using one would move a clock
       pin to another clock net with no spare buffer to balance it.
     - medium
     - Each full group clocks its two flip-flops through its own clock gate,
       a sink of the always-enabled branch with enable and test enable tied
       low, and one full group beside ``apb_if`` is on ``pclk``. An ECO sets
       that gate's enable and changes no clock net. Spare flip-flops and
       clock gates carry no dont_touch.
     - the layout check's group structure item (each group's clock gate
       traced to the always-enabled gate or to ``pclk``); the gated share
       with the spare flip-flops counted; the clock tree reports
     - fixed in the plan and the layout; every group's clock gate traced to
       its branch, one group on ``pclk``, gated share 99.7% (tile) and 97.6%
       (top) with the spare flip-flops; the clock tree report takes the 168
       spare clock gates on ``clk`` among its sinks
   * - S3
     - A metal-only ECO is routed on the database that make rebuilds; after
       a tool change that database places logic differently around the
       fixed groups, and new metal masks would fit a base that was never
       released.
     - high
     - Release 1.3 records both levels' final DEF checksums, and a later
       ECO level takes ``make release-base`` as an order-only prerequisite,
       so its build stops when the rebuilt base differs.
     - ``make release-check`` on both levels, which also fails on a copy of
       each DEF with one line added
     - fixed; the release run's DEFs equal the recorded checksums, and both
       changed copies fail
   * - S4
     - A project check that compares the abstracts with release 1.2's
       duplicates the sign-off's frozen table, needs views the checkout
       does not hold, and fails on every run if it includes the timing
       model, which re-closure changes.
     - medium
     - Each level's sign-off configuration holds ports, pins, pin order and
       outline in a frozen table whose start is release 1.2's pin-placed
       database, built by make from release 1.2's commit (``make
       release-1.2-starts``). The timing views are checked again by flat
       timing. The top's pin script places the ports from release 1.2's
       shapes (``flow/rgd_top/port_places.txt``), since its pin placer
       would order them by the changed netlist's placement.
     - the frozen table in both levels' sign-off runs
     - fixed; both frozen tables pass 4 of 4 in the release run, after the
       top's ports were taken from release 1.2's shapes

ECO 2
-----

ECO 2 adds the read-only register ``ACTIVE`` as a metal-only change on
release 1.3's routed top. The plan's section on it was reviewed against the
requirements, the earlier findings, the interface specification, the
register bank, the spare-cell script and the sign-off command's notes on
ECOs, spare cells and frozen tables, and fixed as listed. Release 1.5
builds the register from the RTL on a new top, so A2 to A5 concern release
1.4 alone; its scripts and the checks named there run at commit 6ba935a.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
     - state
   * - A1
     - Release 1.3 gives ``ID`` and ``STATUS`` as whole words with no
       reserved bits. A revision in ``ID`` or a new ``STATUS`` bit breaks a
       driver that compares them, and one that waits for ``STATUS`` == 1
       waits forever while slots stay live.
     - medium
     - ``ID`` and ``STATUS`` keep their values. Active slots are shown in a
       new read-only register ``ACTIVE`` at 0x00C, which release 1.3
       answers with PSLVERR, so the same read tells the releases apart. The
       chip's revision must step with the metal change.
     - bench cases in every bench run (``ACTIVE`` through
       idle, live, draining and idle, after each reset and in the first
       access after it, in the cycle ``any_active`` falls, a write to it,
       ``CTRL`` and ``TEST_CTRL`` as a read just before says, ``ID`` and
       ``STATUS``)
     - fixed in the specification and the RTL; the bench passes on the RTL
       and on the routed netlist (sign-off bench and gatesim). At 6ba935a
       every run of the patched bench also fails on release 1.3's RTL
   * - A2
     - The netlist was thought to hold no single-address decode, so about 15
       to 19 spare gates over four or five groups would be needed, in the
       window where the base's global route is full on M2, M4 and M6. A
       tapped net rerouted whole loses its wire on M5 to M7, and an in-place
       route moves neighbours and the clock trunk.
     - high
     - The script lists the layers of every tapped and cut net first, cuts
       only on M1 to M4, routes in a scratch session with every other wire
       held as special wiring, joins each new load to its net by a new
       branch, splices the branches in, and checks them with the router's
       DRC. M5 and up are held by the frozen table.
     - the ECO's frozen table with V4 to M9 held, its nets_rerouted figure,
       the scratch route's and the spliced wiring's violation counts; the
       layers of each changed net in the record
     - fixed; the read mux's partial decodes give word address 3, so 6
       gates in two groups serve; frozen table 16 of 16 with V4 to M9
       unchanged, 16 nets rerouted, 0 violations in the scratch route and
       in the spliced wiring (``runs/top_09_eco2_active.rst``)
   * - A3
     - The layout check's spare structure item requires every spare input on
       its tie net and every output open, so it fails on the first used
       gate, and the distance figures count used gates as stock.
     - medium
     - The script writes the spare cells it used with every pin's net. The
       layout check holds unused spares to release 1.3's rules and used ones
       to that list, and gives the distances and the stock near
       ``u_reg_bank`` over unused spares only.
     - ``make eco-layout-check`` on the ECO's DEF, and ``make
       eco-layout-check-fault``, which must fail on a DEF copy and on a list
       copy with one used pin on another net
     - fixed; the check passes on the ECO's DEF with 6 used cells and fails
       on both changed copies, and the distances and stock count unused
       spares only
   * - A4
     - Release 1.4's top is rebuilt by the ECO script on every build. After
       a change of the router or the script, a later metal ECO would start
       from a top whose M1 to M4 differ from the shipped masks.
     - medium
     - Release 1.4 records the checksum of the ECO's final DEF beside the
       tile's in ``flow/release/release_1.4.sha1``, and ``make
       release-base-1.4`` is the stop for a later metal-only ECO.
     - ``make release-check``, which compares both records and fails on a
       changed copy of each DEF
     - fixed; the ECO's DEF equals its record in the release run and in a
       clean clone's build, and each changed copy fails
   * - A5
     - Release runs had run out of memory before. The ECO's sign-off and
       release bars beside the base top's runs and every own script twice
       means three top runs and flat timing at once, or six to seven hours
       serial.
     - medium
     - Release 1.3's top is an input held by its checksum and is not signed
       off again. The ECO's configuration takes its place in ``make
       signoff``, its release bars run after flat timing and power, and the
       own scripts run on the ECO's database only. Each step's peak memory
       is measured.
     - one clean ``make signoff``, with its time and the peak memory of
       each sign-off run
     - fixed in ``make signoff``: one top-level sign-off run at a time,
       each step's peak memory printed; the ECO's sign-off peaked at 22.7 GiB
       in its trial; figures of the release run in
       ``runs/top_09_eco2_active.rst``
