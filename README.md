# Tomball-RGD, release 1.4

Tomball-RGD is the renormalization-group surface-code decoder block of a
fault-tolerant decoder ASIC. It decodes one stabilizer basis of up to 64 logical
patches: syndrome rounds enter on a 128-bit stream, eight identical tiles pair
defects in space-time cubes, the top resolves what the tiles leave over in
three coarser levels, and updated correction frames leave on a second 128-bit
stream. Configuration is on APB. The block is a hard macro of 427.8 x 278.6
um in ASAP7 at 1.4 GHz, with eight hardened tiles and 22 SRAMs.

![routed top with its clock nets](doc/images/rgd_top_routed.png)

Release 1.4 adds one read-only register, `ACTIVE` at 0x00C, whose bit 0
shows whether any slot is live or draining (`doc/interface.rst`, register
`ACTIVE`), so that software learns in one read whether a `CTRL` write or a
memory test start can be accepted. It is ECO 2, a metal-only change of
release 1.3's routed top made from six spare gates beside the register
bank; release 1.3 answers 0x00C with PSLVERR, which tells the releases
apart. The tile is release 1.3's, byte for byte. The top keeps every cell,
the clock tree and every shape from V4 up, so only M1 to M4 and V1 to V3
need new masks, and its abstract is release 1.3's. The chip's revision must
step with the metal change (`doc/integration.rst`, Release 1.4). The record
is `runs/top_09_eco2_active.rst`.

![ECO 2's window, with the wiring of the changed nets](doc/images/rgd_top_eco2_window.png)

ECO 2 is built from release 1.3, which stays frozen: its RTL, constraints
and scripts are not edited. `eco/rtl.patch` and `eco/bench.patch` change
the register bank, the bench, the model and the case generator in a copy
(`build/rgd_top_eco2/src`), and `make eco-finish` rebuilds release 1.3's tile
and top, stops unless both final DEFs equal release 1.3's checksums
(`flow/release/release_1.3.sha1`), and runs the ECO script on the routed
top (`eco/eco_2.tcl`, `eco/eco_2_route.tcl`, `eco/eco_2_splice.tcl`, level
`rgd_top_eco2`). The script finds the registers, the decode nets and the
spare gates by query, cuts and taps only on M1 to M4, routes the branches on
M2 to M4 in a scratch session with every other wire held, splices them in,
checks them with the router's DRC, and writes the spare cells it used with
their connections. `make eco-fault-base` and `make eco-fault-query` see its
build stop on a changed base and its script stop on a register or spare
gate that a query does not find.

Release 1.4's own record, `flow/release/release_1.4.sha1`, holds the
checksums of the tile's and the ECO's final DEFs (`make release-record`).
`make release-check` compares both records and is seen to fail on a changed
copy of each DEF. A later metal-only ECO must start from release 1.4: its
build must take `make release-base-1.4` as its first step and stop when it
fails, since a rebuilt top whose M1 to M4 differ from the shipped masks
would take new masks that fit no wafer.

Release 1.3's top is an input of release 1.4, held by its checksum, and was
signed off in release 1.3's run (SIGNOFF OPEN on its mutant row); its
sign-off is not run again. Release 1.3 builds from its commit cdba889 and
release 1.2 from 45b8bca, each by `make signoff` in its own checkout.

Release 1.4's run is `make signoff` with `SIGNOFF_RECORD=1` in a fresh clone
of commit 655b826, with an empty build folder and no other heavy run on
the machine, each step run once: 226 min, 45 steps passed, 0 listed misses
and 1 failed, the ECO's release bars on the mutant check alone. The ECO's
sign-off gave SIGNOFF OPEN, 28 passed, open: mutants (116.4 min, peak
22.2 GiB summed over its processes), and wrote its record to
`runs/signoff.csv` unchanged; its release bars gave SIGNOFF FAIL, 29 passed,
failed: mutants (96.7 min, peak 21.0 GiB). The tile gave SIGNOFF PASS
(23.7 min, 8.6 GiB) and SIGNOFF PASS with the release bars (186.7 min
beside the other runs, 6.6 GiB). No two top-level sign-off runs overlapped.
Both layouts equalled their records (top with ECO 2 667c1af66944, release
1.3's top 3e3474e08de2, tile 0541c22e3399). Every own script passed,
among them the tile model comparison, which now reads both views with clock
reconvergence credit off (the timer's pin slacks had carried another
launch's credit). The previous run, at 64bf2fb (204 min), gave the same
sign-off verdicts and failed the ECO layout check and its fault for a
missing floorplan DEF, since mended (327b685, 5c14e7e).

**What is signed off.** The tile, `rgd_tile`: SIGNOFF PASS, and SIGNOFF
PASS with `signoff run --release`, both in the release run.

**What is not.** The top with ECO 2, `rgd_top_eco2`, is SIGNOFF OPEN: every
check passes but the mutant check, which stays open with a 'tool:' row in
`signoff/pending`, and `signoff run --release` fails on that check alone.
Open items, with their best figures and causes:

- Top mutants: 25 of 30 caught (bar 85%), 17 of 20 in control logic (bar
  70%), on the patched RTL. The survivors are release 1.3's five (13, 15,
  23, 26, 32), which no bench can reach: 13 needs a tile that starts later
  than its neighbours, 15 changes a latch whose input the RTL ties low and
  which carries a scan chain in the netlist, and 23, 26 and 32 only keep
  clock gates open. The check's proofs now decide two other mutants, but
  those of the survivors still run under a fixed CPU limit that the
  configuration's `patience = 4` does not raise. No own proof stands in;
  `make stage-gate-check` asserts the gates' closing times on the RTL and
  fails on the changes of 23 and 26.
- Release 1.3's top global route ends 84 gcell edges one track over east of
  the central channel's mouth, with clean detailed routing; the ECO keeps
  that route and adds its branches on M2 to M4 only.
- Dynamic IR drop, electromigration and crosstalk were not analysed. The
  read term of ECO 2 taps the read mux's partial decodes, found by their
  Liberty functions in the released netlist; a base whose synthesis shares
  no such decode would need the larger decode that the first trial built.

**CI and make signoff.** CI (`make test`) runs the model self-test, the
case files, the RTL reset and gate checks, the sign-off command's function
checks on the tile and on the patched top (without the top's mutant check),
the patched bench on release 1.3's RTL, both levels through detailed
routing with their layout checks, the tile's early sign-off, routed checks
and equivalence, ECO 2 through its routing with its failure branches, its
layout check and the fault of that check, the ECO's frozen table, routing,
antenna and slack checks, its equivalence with the patched RTL, its routed
reset check, and both releases' checksums. It passed in 32.0 min on the landing commit 56f48ae, and in 33.8 min (37 steps) on a clean clone of 20ffded with an empty HOME. It leaves to `make signoff` the whole sign-off runs, the
release bars, release 1.2's starts and the port places check, flat timing,
the clock tree, the tile model comparison, the power tables, IR of both
levels, scan shift and scan load with each reset on the ECO's netlist, the
endpoint counts and the changed paths before and after.

## Targets and results

Figures come from release 1.4's run above unless another run is named; the
top's are those of ECO 2's layout. Its layouts are byte-identical to the
builds that recorded the base checksums.

| target | limit | measured |
|---|---|---|
| core clock | 714 ps: no negative slack, setup at SS and hold at FF (and TT) in func, shift and mbist | tile: setup +11.3 ps, hold +5.0 ps; top: setup +26.3 ps in func and mbist (0 ps in shift at the scan entry lockup latches, which borrow), hold +7.5 ps; flat across the hierarchy: setup +13.7 ps (SS), hold +8.3 ps (FF), face paths at least +5.8 ps setup and +119.3 ps hold, lower bounds read without clock reconvergence credit (`make eco-flat`) |
| sustained round interval | at most 12 cycles | 12 (sign-off bench figure, both levels) |
| tile cube latency | at most 96 cycles | 68 (sign-off bench figure) |
| tile outline | at most 5,250 um2 (goal) | 5,200.9 um2, 72.14 x 72.09 um, release 1.2's (frozen table) |
| top outline | at most 120,000 um2 (goal) | 119,214 um2, 427.84 x 278.64 um, release 1.2's (frozen table) |
| tile size | estimate 36,000 cells | 21,854 after synthesis, 27,541 placed with 640 spare cells |
| top's own logic | estimate 25,000, ceiling 50,000 cells | 45,934 after synthesis, 82,715 routed with 688 spare cells (`make check`) |
| tile starting utilization | 64% | 64.0% on the logic at the floorplan, before the spares (`make check LEVEL=rgd_tile`) |
| channels between tiles | at most 12 um | 9.98 to 10.03 um (`make check LEVEL=rgd_top`) |
| SLVT share | at most 32% of cells | tile 27.7% of placed cells; top 16.9% of 82,715 routed cells (`make check`) |
| clock-gated flip-flops | at least 95% | tile 99.7%, top 97.6%, the spare flip-flops counted as gated (`make check`) |
| clock insertion and skew across the hierarchy | 650 ps and 120 ps, over every flip-flop, SRAM clock pin and spare clock gate | SS: 418.7 ps and 57.2 ps; FF: 263.8 ps and 46.6 ps (`make eco-clock-tree`) |
| static IR drop | 3% per rail at 1.25 times full-load power, both levels together | VDD 1.35%, VSS 1.38% (top 5.67 mV and 6.34 mV, tile 3.76 mV and 3.32 mV), the SRAMs' share an estimate (`make eco-ir-total`) |
| idle and quarter-load power | 15% and 40% of full-load standard-cell power | idle 6.36 mW (7.9%) and quarter load 22.55 mW (27.9%) of 80.69 mW at full load, typical corner; SRAMs 4.43 mW more at full load (estimate) (`make eco-power`, `doc/power.rst`) |
| spare cells | full groups about 18 um (tile) and 25 um (top) apart, gate-only groups at each match array column and about 12 um apart in the top's island, one full group on `pclk` | tile 16 full and 64 gate-only groups (640 cells), at most 10.6 um from a logic cell to a spare gate and 12.5 um to a spare flip-flop; top 41 full (one on `pclk`) and 28 gate-only groups (688 cells), at most 82.6 and 83.0 um, 8.8 and 11.2 um on average (`make check`) |
| setup endpoints with 20 ps of slack at SS | for one added gate and 10 um of wire (plan) | tile 7,122 of 7,153; top 31,190 of 31,190 with ECO 2 (31,189 in release 1.3) (`make endpoint-slack`, `make eco-endpoint-slack`) |
| abstracts | release 1.2's outline, pins and pin order at both levels | tile: frozen table 4 of 4 against release 1.2's pin-placed DEF built from its commit; top: release 1.3's, frozen table of ECO 2 16 of 16, and its LEF equal to release 1.3's (`make eco-views`) |
| base for metal-only ECOs | final DEF checksums recorded | release 1.3: tile 0541c22e3399, top 3e3474e08de2; release 1.4: tile the same, top with ECO 2 667c1af66944; all equal in the release run (`make release-check`) |
| metal-only ECO 2 | no cell added, removed, resized or moved; V4 and above unchanged; nets rerouted as the trial | 0, 0, 0, 0; frozen table 16 of 16; 16 nets rerouted; 6 spare gates in 2 groups (`runs/top_09_eco2_active.rst`) |
| top global routing | no overflow | release 1.3's route, kept by ECO 2: 84 gcell edges one track over, east of the central channel's mouth; detailed routing clean (open, `signoff/pending`) |
| frame latency | fixed by the specification (interface, Frame latency) | 184 + R (first window of a slot) and 191 + R cycles exactly for a window alone, at most 191 + R + 96 (n + 1) under rated load; checked on 430 frames of five bench runs |
| clock-gate closing | fixed by the specification (Clocks, resets and modes) | stage gates 7 and tile root gates 9 cycles after `rst_n` rises, every gate within 2 cycles of the last frame (`make stage-gate-check`) |
| mutants | the sign-off command's bars | tile: passes; top with ECO 2: 25 of 30 against 85% (open, `signoff/pending`), control logic 17 of 20 against 70% |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS; top with ECO 2: SIGNOFF OPEN (mutants), `--release` FAIL on mutants alone, in the release run |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), power tables (`power.rst`), pictures |
| `rtl/` | SystemVerilog: `tile/` the hardened tile, `top/` the top's units, `common/` wrappers of SRAMs, clock gates and synchronizers |
| `model/` | Python reference model, bench case writer and syndrome source |
| `tb/`, `tests/` | self-checking testbench, SRAM and cell models for simulation, generated case files and their generator, and the own checks' benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, spare cell, clock tree and routing scripts by level, the layout checks, flat timing, power and IR scripts, and release 1.2's starts and the base checksums of releases 1.3 and 1.4 (`flow/release/`) |
| `eco/` | ECO 2: the patches, the ECO's scripts and make rules, its own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs, recorded figures and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off
and is not part of this repository; the ASAP7 kit and
OpenROAD-flow-scripts in `$FLOW_HOME`; OpenROAD and OpenSTA, Verilator,
Yosys, KLayout and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are listed in
`tools/README.rst`, and every command that the build calls is listed in
`tools/required.txt`.

## Use

| command | what it does |
|---|---|
| `make test` | the test command, which CI runs through `.ci/run` |
| `make signoff` | both levels and ECO 2 from a clean checkout to GDS and views, release 1.2's starts, the sign-off command on the tile and on the ECO's top, with and without the release bars, and the own scripts on the ECO's database; `SIGNOFF_RECORD=1` makes the whole sign-off runs record their figures in `runs/signoff.csv` |
| `make eco-finish`, `make eco-views` | ECO 2 on release 1.3's routed top, to GDS, and its views, whose LEF must equal release 1.3's |
| `make eco-source`, `make eco-bench`, `make eco-bench-base` | the patched copy of the sources, the patched bench on it, and the patched bench on release 1.3's RTL, where every run must fail |
| `make eco-equivalence` | the ECO's routed netlist proved equal to the patched RTL |
| `make eco-fault-base`, `make eco-fault-query` | the ECO's build on a changed base, and its script with a register and a spare pattern that match nothing, each of which must stop |
| `make eco-layout-check`, `make eco-layout-check-fault` | the layout check on the ECO's DEF with its list of used spares, and on copies with one used pin on another net, which must fail |
| `make eco-paths` | worst setup and hold paths into the flops whose D logic the ECO changed, before and after |
| `make eco-image` | picture of the ECO's window with the changed nets' wiring |
| `make eco-flat`, `eco-clock-tree`, `eco-model-compare`, `eco-power`, `eco-ir-total`, `eco-scan-sim`, `eco-scan-reset`, `eco-xcheck-routed`, `eco-endpoint-slack` | the own scripts below, on the ECO's database |
| `make synth LEVEL=rgd_tile` | synthesis of a level |
| `make place LEVEL=rgd_tile` | floorplan, scan, power grid and placement |
| `make check LEVEL=rgd_tile` | placed design against the floorplan, scan and spare-cell targets, with the largest distance from a logic cell to a spare gate and a spare flip-flop |
| `make check-scan-fault LEVEL=rgd_tile` | the same check on a copy with one flip-flop taken off its chain, which must fail |
| `make endpoint-slack LEVEL=rgd_tile` | setup endpoints of the routed level at SS in func mode, and how many keep 20 ps of slack |
| `make early LEVEL=rgd_tile` | early sign-off on the placed design |
| `make finish LEVEL=rgd_tile` | clock tree, routing, fill, parasitics and GDS |
| `make views LEVEL=rgd_tile` | a level's abstract LEF, slow, typical and fast Liberty and, once routed, its GDS, netlist, SPEF and SDC (at the top, one SDC a mode) |
| `make image LEVEL=rgd_top`, `make routed-image LEVEL=rgd_top` | picture of the placed design, or of the routed design with its clock nets (`doc/images/` holds copies) |
| `make xcheck`, `make xcheck LEVEL=rgd_tile` | four-state reset check of the top's RTL or of a level's netlist |
| `make xcheck-fault LEVEL=rgd_tile` | the same check on a copy of the netlist with one reset removed, which must fail |
| `make scan-sim LEVEL=rgd_tile` | scan shift through every chain of the placed (or, with `SCAN_DEF`, routed) netlist |
| `make scan-reset LEVEL=rgd_top`, `make scan-reset-fault LEVEL=rgd_top` | a scan load followed by each reset alone on the routed netlist, and the same on a copy with one reset removed, which must fail |
| `make gate-check` | the tile's root-gate assertions, each seen to fire on a planted fault |
| `make stage-gate-check` | closing times of the top's stage gates and the tiles' root gates on the RTL, with the whole bench, also seen to fail on four planted faults |
| `make cube-edge` | the tile's `CUBE_EDGE` default against the top's, also seen to fail on a changed copy |
| `make equivalence LEVEL=rgd_top` | routed netlist of a level proved equal to its RTL |
| `make flat` | flat timing of the routed top with its eight routed tiles, SS and FF, with every face path between tiles |
| `make model-compare` | the top's timing with the tile's Liberty against flat timing, path by path |
| `make clock-tree-report` | clock insertion and skew across the hierarchy against the specification's limits |
| `make worst-paths` | the top's five worst setup endpoints from the last sign-off run, placed on the floorplan |
| `make power` | idle, quarter-load and full-load power tables |
| `make ir LEVEL=rgd_top`, `make ir-total` | full-load IR drop of a level fed at the bumps (`IR_IMAGES=doc/images` copies its maps), and the sum of both levels |
| `make release-check`, `make release-base`, `make release-base-1.4` | the final DEFs against release 1.3's and release 1.4's checksums, the first also seen to fail on a changed copy of each; `make release-record` writes release 1.4's |
| `make release-1.2-starts` | release 1.2's pin-placed tile and top DEFs, built by release 1.2's own make from its commit, the starts of both frozen tables |
| `make port-places`, `make port-places-check` | writes the top's port shapes from release 1.2's start into `flow/rgd_top/port_places.txt`, or compares the committed file with a new one |
| `make xcheck-routed LEVEL=rgd_top`, `make xcheck-routed-fault LEVEL=rgd_top` | the four-state reset check on a routed netlist, scan outputs left out, and on a routed copy with one reset removed, which must fail |
| `python3 -m model.rgd_model --selftest` | reference model self-test |
| `python3 tests/gen_cases.py` | regenerates the bench case files |

`build/` holds every result and is never committed.
