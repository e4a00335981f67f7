# Tomball-RGD, release 1.6

Tomball-RGD is the renormalization-group surface-code decoder block of a
fault-tolerant decoder ASIC. It decodes one stabilizer basis of up to 64 logical
patches: syndrome rounds enter on a 128-bit stream, eight identical tiles pair
defects in space-time cubes, the top resolves what the tiles leave over in
three coarser levels, and updated correction frames leave on a second 128-bit
stream. Configuration is on APB. The block is a hard macro of 427.8 x 278.6
um in ASAP7 at 1.4 GHz, with eight hardened tiles and 22 SRAMs.

![routed top with its clock nets](doc/images/rgd_top_routed.png)

Release 1.6 is release 1.5's RTL in a new layout of the top, on release
1.3's tile. Each scan chain now ends on a flip-flop that the core reset
makes known and whose input logic reaches no SRAM or tile, so `scan_out`
is known after a scan load and either reset alone; and the layout holds the
input port paths and the paths into the tiles with the margins that flat
timing across the hierarchy takes away (`doc/integration.rst`, Release
1.6). The sign-off modes' constraints are unchanged. The tile is release
1.3's, byte for byte; the top's outline, pins and pin order are release
1.2's, and every mask of the top is new. The chain order differs from
release 1.5's. The record is `runs/top_11_release_1_6.rst`.

Release 1.5 mended the LIVE write that meets beat 0 of its slot and the
register bank's request guard, and added the `ACTIVE` register of release
1.4 to the RTL (`doc/integration.rst`, Release 1.5). `ACTIVE` at 0x00C,
bit 0, shows whether any slot is live or draining (`doc/interface.rst`,
register `ACTIVE`). A read of 0 tells software that a `CTRL` write will be
accepted; a memory test start also needs `STATUS` bit 0 to read 1. Release
1.3 answers 0x00C with PSLVERR, and `ID` is the same in releases 1.3 to
1.6, so the chip's revision must step with the release.

Release 1.4 was ECO 2, a metal-only change of release 1.3's routed top. Its
patches, scripts and make rules stay in `eco/` and `flow/rgd_top_eco2/`,
outside the build and CI, and run at commit 6ba935a, where `make signoff`
builds release 1.4; release 1.5 builds from commit 27f7415, release 1.3
from cdba889 and release 1.2 from 45b8bca, each by `make signoff` in its
own checkout.

Release 1.6's run is `make signoff` with `SIGNOFF_RECORD=1` and
`SIGNOFF_TILE=0` in a fresh clone of commit 0113e17, with an empty build
folder. The tile's layout equalled release 1.3's checksum and the new top
its record. The top's sign-off (149.9 min, peak 21.5 GiB summed over its
processes) gave SIGNOFF OPEN: 28 checks passed, frozen 4 of 4 and DRC
among them, and the mutant check alone is open; it wrote its figures to
`runs/signoff.csv`. Every other step of the run passed, flat timing and the
top's scan load and reset check among them: 40 steps before the release
bars. The make's last step, the top's release bars (`signoff run --release`),
was cut short by a restart of the machine with 26 checks passed.

A second run, `make signoff SIGNOFF_TILE=0` in a fresh clone of b92a939
(documents alone changed after 0113e17) on a new machine with an empty
build folder, rebuilt both layouts to the recorded checksums and passed the
same 40 steps with the same figures. Its top sign-off (156.7 min, peak
21.8 GiB) gave SIGNOFF OPEN: 29 checks passed, the record check's 20 of 20
against the first run's figures among them, and the mutant check alone is
open, at 24 of 30 (the check set mutant 31 aside by its rule and drew 32,
a clock gate's enable held high, which survived). Its release bars (141.4 min, peak 22.8 GiB) gave SIGNOFF FAIL: 29
checks passed, frozen 4 of 4 and DRC among them, and the mutant check
alone failed, on release 1.5's draw (24 of 30, the same survivors).

**What is signed off.** The tile, `rgd_tile`: SIGNOFF PASS, and SIGNOFF
PASS with `signoff run --release`, in release 1.4's run at 655b826. Its
layout is byte-identical in release 1.6 (checksum 0541c22e3399 in
release 1.6's run), so its sign-off was not run again.

**What is not.** The top, `rgd_top`, is not signed off. Open items,
with their best figures and causes (rows in `signoff/pending`):

- Top mutants (a 'tool:' row): 24 of 30 caught, bar 85%, and 2 more proved
  equivalent; control logic 17 of 20, bar 70%, passes. The draw is release
  1.5's, since the RTL is unchanged, and so are the survivors. Four are
  release 1.3's, which no bench can reach, and one more (31) only holds a
  tile's root gate open during reset. The check's proofs, which would set
  such mutants aside, still run under a fixed CPU limit that the
  configuration's `patience = 4` does not raise (seen again in release
  1.6's run). Survivor 6, a term of one line pairing run in tile 4, is a gap
  of the bench: no case sets up the defects it decides. No own proof stands
  in.
- The top's global route ends 9 gcell edges one track over, four of them
  at the central channel, with clean detailed routing.
- Dynamic IR drop, electromigration and crosstalk were not analysed.

**CI and make signoff.** CI (`make test`) runs the model self-test, the
case files, the RTL reset check, the register bank check, the gate checks,
the sign-off command's function checks on the tile and on the top (without
the top's mutant check), both levels through detailed routing with their
layout checks, the tile's early sign-off, routed checks and equivalence,
the top's routing, antenna and slack checks, its routed
equivalence and reset check, and the release checksums. `.ci/run` on a
clean clone of b92a939 with an empty HOME passed all 31 steps in 53 min,
beside the second release run on the same machine. It leaves to
`make signoff` the whole sign-off runs with the frozen tables, the release bars, release 1.2's
starts and the port places check, flat timing, the clock tree, the tile
model comparison, the power tables, IR of both levels, scan shift and scan
load with each reset, and the endpoint counts. `SIGNOFF_TILE=0` leaves the
tile's two sign-off runs out, for a release that keeps the tile's layout.

## Targets and results

Figures come from release 1.6's run above unless another run is named.

| target | limit | measured |
|---|---|---|
| core clock | 714 ps: no negative slack, setup at SS and hold at FF (and TT) in func, shift and mbist | tile: setup +11.3 ps, hold +5.0 ps (release 1.4's run); top: setup 0 ps at the scan lockup latches, which borrow, and otherwise +13.4 ps in func (an SRAM's write data from the memory test's select) and +20.8 ps in mbist, hold +8.4 ps (sign-off slack tables); flat across the hierarchy (`make flat`): setup 0 ps at SS at the lockup latches and at least +12.2 ps on every input port path, hold +7.7 ps at FF; face paths between tiles at least +11.3 ps of setup and +104.7 ps of hold, read without clock reconvergence credit as lower bounds |
| sustained round interval | at most 12 cycles | 12 (sign-off bench figure) |
| tile cube latency | at most 96 cycles | 68 (sign-off bench figure) |
| tile outline | at most 5,250 um2 (goal) | 5,200.9 um2, 72.14 x 72.09 um, release 1.2's (frozen table, release 1.4's run) |
| top outline | at most 120,000 um2 (goal) | 119,214 um2, 427.84 x 278.64 um, release 1.2's (frozen table) |
| tile size | estimate 36,000 cells | 21,854 after synthesis, 27,541 placed with 640 spare cells |
| top's own logic | estimate 25,000, ceiling 50,000 cells | 45,863 after synthesis, 84,138 routed with 688 spare cells (`make check` on the routed DEF) |
| tile starting utilization | 64% | 64.0% on the logic at the floorplan, before the spares (`make check LEVEL=rgd_tile`) |
| channels between tiles | at most 12 um | 9.98 to 10.03 um (`make check LEVEL=rgd_top`) |
| SLVT share | at most 32% of cells | tile 27.7% of placed cells; top 15.5% of 84,138 routed cells (`make check`) |
| clock-gated flip-flops | at least 95% | tile 99.7%, top 97.6%, the spare flip-flops counted as gated (`make check`) |
| clock insertion and skew across the hierarchy | 650 ps and 120 ps, over every flip-flop, SRAM clock pin and spare clock gate | SS: 460.5 ps and 62.2 ps; FF: 290.4 ps and 46.4 ps (`make clock-tree-report`) |
| static IR drop | 3% per rail at 1.25 times full-load power, both levels together | VDD 1.32%, VSS 1.47% (top 5.46 mV and 6.97 mV, tile 3.76 mV and 3.32 mV), the SRAMs' share an estimate (`make ir-total`) |
| idle and quarter-load power | 15% and 40% of full-load standard-cell power | idle 6.28 mW (7.8%) and quarter load 22.45 mW (27.9%) of 80.32 mW at full load, typical corner; SRAMs 4.43 mW more at full load (estimate) (`make power`, `doc/power.rst`) |
| spare cells | full groups about 18 um (tile) and 25 um (top) apart, gate-only groups at each match array column and about 12 um apart in the top's island, one full group on `pclk` | tile 16 full and 64 gate-only groups (640 cells), at most 10.6 um from a logic cell to a spare gate and 12.5 um to a spare flip-flop; top 41 full (one on `pclk`) and 28 gate-only groups (688 cells), at most 82.6 and 82.8 um, 9.1 and 11.3 um on average (`make check` on the routed DEF) |
| setup endpoints with 20 ps of slack at SS | for one added gate and 10 um of wire (plan) | tile 7,122 of 7,153; top 31,148 of 31,190 (`make endpoint-slack`) |
| abstracts | release 1.2's outline, pins and pin order at both levels | tile: frozen table 4 of 4 against release 1.2's pin-placed DEF (release 1.4's run); top: frozen table 4 of 4 against release 1.2's pin-placed top |
| base for metal-only ECOs | final DEF checksums recorded | release 1.6: tile 0541c22e3399 (release 1.3's), top 0c0328f4c33f; equal in the release run (`make release-check`) |
| top global routing | no overflow | 9 gcell edges one track over, four of them at the central channel; detailed routing clean (open, `signoff/pending`) |
| scan load and reset | `scan_out` and every control output known, every reset register at its value, after a scan load and either reset alone | top: random, ones and zeros loads, each with the core reset and with the APB reset, pass (28,974 of 39,542 flip-flops reset by the core reset, 164 by the APB reset, none wrong); tile passes (`make scan-reset`) |
| frame latency | fixed by the specification (interface, Frame latency) | 178 + R + 6k (first window of a slot) and 185 + R + 6k cycles exactly for a window alone, k = 0 to 3 by the slot's window SRAM pair, by a probe on all 64 slots at R = 1 and 4 (release 1.5's RTL, unchanged); any window at least 175 + R + 6k, since a tile load that starts while the tiles still run the cube ahead finds them awake and can leave up to 3 cycles sooner than alone (read from the tile's RTL; no bench run checks this floor); the bench checks six windows alone of slots 40 and 41 (k = 1) exactly and 424 frames of four runs between 184 + R and 191 + R + 96 (n + 1), bounds that are not the specification's |
| LIVE write meeting beat 0 of its slot | the round dropped whole or taken whole (interface, Requests that meet) | 27 steps of `live_race`, offsets 0 to 3 dropped and 4 to 8 taken in each of three sweeps; fails on the RTL before the mend (release 1.5) |
| request held across a core reset | not performed (interface, Resets) | `make reg-bank-check`: 49 cases pass; fails on the RTL before the mend and on a copy with the synchronizer reset |
| clock-gate closing | fixed by the specification (Clocks, resets and modes) | stage gates 7 and tile root gates 9 cycles after `rst_n` rises, every gate within 2 cycles of the last frame (`make stage-gate-check`) |
| mutants | the sign-off command's bars | tile: passes (release 1.4's run); top: 24 of 30 against 85% (open, `signoff/pending`), control logic 17 of 20 against 70% |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS (release 1.4's run); top: SIGNOFF OPEN, the mutant check alone open (29 passed, second release run at b92a939); with the release bars SIGNOFF FAIL, the mutant check alone failed (29 passed) |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), power tables (`power.rst`), pictures |
| `rtl/` | SystemVerilog: `tile/` the hardened tile, `top/` the top's units, `common/` wrappers of SRAMs, clock gates and synchronizers |
| `model/` | Python reference model, bench case writer and syndrome source |
| `tb/`, `tests/` | self-checking testbench, SRAM and cell models for simulation, generated case files and their generator, and the own checks' benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, spare cell, clock tree and routing scripts by level, the layout checks, flat timing, power and IR scripts, and release 1.2's starts and the base checksums of releases 1.3 to 1.6 (`flow/release/`) |
| `eco/` | release 1.4's ECO 2: the patches, the ECO's scripts and make rules, its own checks, which run at commit 6ba935a |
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
| `make signoff` | both levels from a clean checkout to GDS and views, release 1.2's starts, the sign-off command on each level, with and without the release bars, and the own scripts; `SIGNOFF_RECORD=1` makes the whole sign-off runs record their figures in `runs/signoff.csv`, and `SIGNOFF_TILE=0` leaves out the tile's sign-off runs |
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
| `make reg-bank-check` | the register bank with a request held high across the release of its reset, which must not be performed, and the same on a copy whose request synchronizer is reset, which must fail |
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
| `make release-check`, `make release-base` | the final DEFs against release 1.6's checksums and the tile's against release 1.3's, the first also seen to fail on a changed copy of each; `make release-record` writes release 1.6's |
| `make release-1.2-starts` | release 1.2's pin-placed tile and top DEFs, built by release 1.2's own make from its commit, the starts of both frozen tables |
| `make port-places`, `make port-places-check` | writes the top's port shapes from release 1.2's start into `flow/rgd_top/port_places.txt`, or compares the committed file with a new one |
| `make xcheck-routed LEVEL=rgd_top`, `make xcheck-routed-fault LEVEL=rgd_top` | the four-state reset check on a routed netlist, scan outputs left out, and on a routed copy with one reset removed, which must fail |
| `python3 -m model.rgd_model --selftest` | reference model self-test |
| `python3 tests/gen_cases.py` | regenerates the bench case files |

`build/` holds every result and is never committed.
