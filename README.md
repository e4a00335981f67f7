# Tomball-RGD, release 1.3

Tomball-RGD is the renormalization-group surface-code decoder block of a
fault-tolerant decoder ASIC. It decodes one stabilizer basis of up to 64 logical
patches: syndrome rounds enter on a 128-bit stream, eight identical tiles pair
defects in space-time cubes, the top resolves what the tiles leave over in
three coarser levels, and updated correction frames leave on a second 128-bit
stream. Configuration is on APB. The block is a hard macro of 427.8 x 278.6
um in ASAP7 at 1.4 GHz, with eight hardened tiles and 22 SRAMs.

![routed top with its clock nets](doc/images/rgd_top_routed.png)

Release 1.3 is a new base with the function of release 1.2. ECO 1, which
lets a write clear `CUBE_LAT` (`doc/interface.rst`, register `CUBE_LAT`),
is now in the RTL, the bench, the model and the case generator, and both
levels carry spare groups, so that the next local fix can be a metal-only
ECO (`doc/plan.rst`, Spare cells). The RTL is frozen from commit 8dc15e9,
which folded ECO 1 in. The tile's and the top's outline, pins and pin order
are release 1.2's, held by a frozen table in each level's sign-off
configuration against release 1.2's pin-placed databases, which `make
release-1.2-starts` builds from release 1.2's commit. The records are
`runs/tile_05_spare_cells.rst` and `runs/top_08_spare_cells.rst`; the chip
team's notes, with the views, are in `doc/integration.rst`.

Release 1.2 stays buildable from its own commit, 45b8bca: in a checkout of
it, `make finish LEVEL=rgd_tile`, `make views LEVEL=rgd_tile` and `make
eco-finish` build its tile and its top with ECO 1 (`make signoff` there
runs its whole release).

A metal-only ECO must start from the released base. `make release-check`
compares both levels' final DEFs with the checksums of release 1.3 in
`flow/release/release_1.3.sha1` (written by `make release-record`) and is
also seen to fail on a changed copy of each. An ECO's build must take `make
release-base` as its first step and stop when it fails.

Release 1.3's run is `make signoff` in a fresh clone of commit cdba889,
with an empty build folder and no other heavy run on the machine. It built
release 1.2's starts from its commit, both levels from RTL to GDS and
views, ran the sign-off command on both levels with and without the
release bars, and every own script. Every own script step passed, and the
base checksums equalled the record. The tile gave SIGNOFF PASS (29 passed,
the record check among them) and SIGNOFF PASS with the release bars (29
passed, 64 min). The top's sign-off step was killed by the kernel for lack
of memory 13 min in, while both top sign-off runs, the tile's release bars
and flat timing ran together; it was run again alone in the same clone at
the same commit (`signoff run signoff/rgd_top.toml -j 4 --out
build/signoff/rgd_top`), with the release-bar run beside it: SIGNOFF OPEN, 29 passed (the record
check 20 of 20 among them), open: mutants, in 95 min. The make signoff took
160 min and ended with 36 steps passed and 2 failed: the killed top
sign-off and the top's release bars.
A candidate run at commit 9a8112b, with byte-identical layouts, gave the
top SIGNOFF OPEN on the mutant row alone and wrote the sign-off record that
the release run compared against; its clock tree step failed on the spare
flip-flops, which the report now handles.

**What is signed off.** The tile, `rgd_tile`: SIGNOFF PASS, and SIGNOFF
PASS with `signoff run --release`, both in the release run.

**What is not.** The top, `rgd_top`, is SIGNOFF OPEN: every check passes but
the mutant check, which stays open with a 'tool:' row in `signoff/pending`.
`signoff run --release` on it, in the release run, gave SIGNOFF FAIL: 29
passed, failed: mutants, since the release bars take no pending row. Open
items, with their best figures and causes:

- Top mutants: 25 of 30 caught (bar 26), 17 of 20 in control logic (bar
  14). No bench can reach the five survivors: 13 needs a tile that starts
  later than its neighbours, 15 changes a latch whose input the RTL ties low
  and which carries a scan chain in the netlist, and 23, 26 and 32 only keep
  clock gates open. The check's proof, which would replace such mutants,
  decides none of them: each proof still runs under a fixed CPU limit that
  the configuration's `patience = 4` does not raise. No own proof stands in;
  `make stage-gate-check` asserts the gates' closing times on the RTL and
  fails on the changes of 23 and 26.
- Top global routing ends 84 gcell edges one track over the adjusted
  capacity, east of the central channel's mouth, where the port buses and
  the clock trunk enter the north band; detailed routing ends with no
  violation. Release 1.2's five edges at the SRAM pin edges are gone. Four
  other placements were tried (`runs/top_08_spare_cells.rst`); the one that
  cut the count to 33 cost 17 ps of setup margin, which spare-cell fixes
  need, and was not kept.
- No ECO has yet been made with a spare group.

**CI and make signoff.** CI (`make test`) runs the model self-test, the
case files, the RTL reset and gate checks, the sign-off command's function
checks on both levels (the top without its mutant check), both levels
through detailed routing with their layout checks, early sign-off, the
sign-off routing, antenna and slack checks, scan shift, the reset checks
on the synthesized and routed netlists, the scan-chain fault, equivalence
of both routed netlists with the RTL, and the base checksums. It took 32.8
min on a clean clone of f71a3f9 (its last step then failed only because the
checksums were not yet recorded). It leaves to `make signoff` the whole
sign-off runs (the top's mutants, gate-level simulation, DRC, LVS,
crossings, power, IR, the frozen tables and the record), the release bars,
release 1.2's starts and the port places check, flat timing, the clock tree
across the hierarchy, the power tables, IR of both levels, the top's scan
load with each reset and the setup endpoint counts.

## Targets and results

Figures come from the release run above unless another run is named. Both
levels' layouts in that run are byte-identical to the builds that recorded
the base checksums.

| target | limit | measured |
|---|---|---|
| core clock | 714 ps: no negative slack, setup at SS and hold at FF (and TT) in func, shift and mbist | tile: setup +11.3 ps, hold +5.0 ps; top: setup +26.2 ps in func and mbist (0 ps in shift at the scan entry lockup latches, which borrow), hold +7.5 ps; flat across the hierarchy: setup +13.7 ps (SS), hold +8.3 ps (FF), face paths at least +28.5 ps setup and +131.0 ps hold (`make flat`) |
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
| clock insertion and skew across the hierarchy | 650 ps and 120 ps, over every flip-flop, SRAM clock pin and spare clock gate | SS: 418.7 ps and 57.2 ps; FF: 263.8 ps and 46.6 ps (`make clock-tree-report`) |
| static IR drop | 3% per rail at 1.25 times full-load power, both levels together | VDD 1.35%, VSS 1.38% (top 5.67 mV and 6.34 mV, tile 3.76 mV and 3.32 mV), the SRAMs' share an estimate (`make ir-total`) |
| idle and quarter-load power | 15% and 40% of full-load standard-cell power | idle 6.35 mW (7.9%) and quarter load 22.55 mW (27.9%) of 80.69 mW at full load, typical corner; SRAMs 4.43 mW more at full load (estimate) (`make power`, `doc/power.rst`) |
| spare cells | full groups about 18 um (tile) and 25 um (top) apart, gate-only groups at each match array column and about 12 um apart in the top's island, one full group on `pclk` | tile 16 full and 64 gate-only groups (640 cells), at most 10.6 um from a logic cell to a spare gate and 12.5 um to a spare flip-flop; top 41 full (one on `pclk`) and 28 gate-only groups (688 cells), at most 82.6 and 83.0 um, 8.8 and 11.2 um on average (`make check`) |
| setup endpoints with 20 ps of slack at SS | for one added gate and 10 um of wire (plan) | tile 7,122 of 7,153; top 31,189 of 31,190 (`make endpoint-slack`) |
| abstracts | release 1.2's outline, pins and pin order at both levels | frozen tables 4 of 4 at both levels, against release 1.2's pin-placed DEFs built from its commit |
| base for metal-only ECOs | final DEF checksums recorded | tile 0541c22e3399, top 3e3474e08de2, equal in the release run (`make release-check`) |
| top global routing | no overflow | 84 gcell edges one track over, east of the central channel's mouth; detailed routing clean (open, `signoff/pending`) |
| frame latency | fixed by the specification (interface, Frame latency) | 184 + R (first window of a slot) and 191 + R cycles exactly for a window alone, at most 191 + R + 96 (n + 1) under rated load; checked on 430 frames of five bench runs |
| clock-gate closing | fixed by the specification (Clocks, resets and modes) | stage gates 7 and tile root gates 9 cycles after `rst_n` rises, every gate within 2 cycles of the last frame (`make stage-gate-check`) |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | tile: passes; top: 25 of 30 (open, `signoff/pending`), control logic 17 of 20 |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, and PASS with `--release`; top: SIGNOFF OPEN (mutants); `--release` FAIL on mutants alone |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), power tables (`power.rst`), pictures |
| `rtl/` | SystemVerilog: `tile/` the hardened tile, `top/` the top's units, `common/` wrappers of SRAMs, clock gates and synchronizers |
| `model/` | Python reference model, bench case writer and syndrome source |
| `tb/`, `tests/` | self-checking testbench, SRAM and cell models for simulation, generated case files and their generator, and the own checks' benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, spare cell, clock tree and routing scripts by level, the layout checks, flat timing, power and IR scripts, and release 1.2's starts and release 1.3's base checksums (`flow/release/`) |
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
| `make signoff` | release 1.2's starts, both levels from a clean checkout to GDS and views, the sign-off command on both levels, with and without the release bars, and the own scripts below; `SIGNOFF_RECORD=1` makes the whole sign-off runs record their figures in `runs/signoff.csv` |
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
| `make release-check`, `make release-base` | both levels' final DEFs against release 1.3's checksums, the first also seen to fail on a changed copy of each; `make release-record` writes the checksums |
| `make release-1.2-starts` | release 1.2's pin-placed tile and top DEFs, built by release 1.2's own make from its commit, the starts of both frozen tables |
| `make port-places`, `make port-places-check` | writes the top's port shapes from release 1.2's start into `flow/rgd_top/port_places.txt`, or compares the committed file with a new one |
| `make xcheck-routed LEVEL=rgd_top`, `make xcheck-routed-fault LEVEL=rgd_top` | the four-state reset check on a routed netlist, scan outputs left out, and on a routed copy with one reset removed, which must fail |
| `python3 -m model.rgd_model --selftest` | reference model self-test |
| `python3 tests/gen_cases.py` | regenerates the bench case files |

`build/` holds every result and is never committed.
