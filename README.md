# Tomball-RGD, release 1.2

Tomball-RGD is the renormalization-group surface-code decoder block of a
fault-tolerant decoder ASIC. It decodes one stabilizer basis of up to 64 logical
patches: syndrome rounds enter on a 128-bit stream, eight identical tiles pair
defects in space-time cubes, the top resolves what the tiles leave over in
three coarser levels, and updated correction frames leave on a second 128-bit
stream. Configuration is on APB. The block is a hard macro of 427.8 x 278.6
um in ASAP7 at 1.4 GHz, with eight hardened tiles and 22 SRAMs.

![routed top with its clock nets](doc/images/rgd_top_routed.png)

Release 1.2 is the commit that carries this README. It ships the tile of
release 1.1 and the top of release 1.1 with ECO 1, which lets a write clear
`CUBE_LAT` (`doc/interface.rst`, register `CUBE_LAT`). The RTL, constraints
and scripts of release 1.1 are frozen: `make` rebuilds its tile and top byte
for byte (`make release-check` compares their final DEFs with the recorded
checksums), and the ECO is a patch in `eco/` and a script that edits the
released routed top. The ECO's figures, its frozen table against release
1.1 and what stayed unchecked are in `runs/top_07_eco1_cube_lat_clear.rst`.
The chip team's notes, with the views and how to read them in, are in
`doc/integration.rst`.

Release 1.2's run is `make signoff` in a fresh clone of commit 08c0815
(build folder empty at the start), with two steps run again in the same
checkout at commit 2edc423. It built the tile and the frozen top from RTL,
both byte-identical to release 1.1 (`make release-check`), the ECO to GDS
and its views, whose LEF equals release 1.1's. It passed 31 of 33 steps in
86 min. The ECO's layout check failed because the released floorplan DEF
had not been written; after the fix (commit 2edc423) it passed. The ECO's
sign-off was killed by the kernel for lack of memory, with CI running beside
it, and was run again in the same checkout: SIGNOFF OPEN, 29 passed, open: mutants (the listed row), the record check 20 of 20 against `runs/signoff.csv`, in 77 min. Every own script passed on the
ECO's database: flat timing, the clock tree across the hierarchy, power, IR
of both levels, scan shift, scan load with each reset, the reset check and
the equivalence with the patched RTL. CI (`.ci/run` on a clean clone of
08c0815, empty HOME) passed 34 of 34 steps in 37.9 min beside that run.

**What is signed off.** The tile, `rgd_tile`: SIGNOFF PASS in the release
run, and SIGNOFF PASS with `signoff run --release` (28 passed, 52 min), run
again this release in the working checkout on the same, byte-identical
layout.

**What is not.** The top with ECO 1, `rgd_top_eco1`, is SIGNOFF OPEN: every
check passes but the mutant check, which stays open with a row in
`signoff/pending`. `signoff run --release` on it was started and stopped
after 40 min to give its memory to the release run, so it is not recorded;
the release bars take no pending row, so it cannot pass while the mutant row
stands. Open items, with
their best figures and causes:

- Top mutants: 25 of 30 caught (bar 26), 17 of 20 in control logic (bar
  14). No bench can reach the five survivors: 13 needs a tile that starts
  later than its neighbours, 15 changes a latch whose input the RTL ties low
  and which carries a scan chain in the netlist, and 23, 26 and 32 only keep
  clock gates open. The check's proof, which would replace such mutants,
  decides none of them: each proof runs under a fixed CPU limit that the
  configuration's `patience = 4` does not raise, so the row starts with
  'tool:'. No own proof stands in for those proofs; `make stage-gate-check`
  asserts the gates' closing times on the RTL and fails on the changes of
  23, 26 and 32. Release 1.1's top, `rgd_top`, has the same row.
- Top global routing ends 5 gcell edges one track over the adjusted
  capacity, each at an SRAM edge; detailed routing ends with no violation.
  Five attempts are recorded in `runs/top_05_designed_clock_tree.rst`;
  wider logic bands would cure it but take the die over its 120,000 um2
  goal. The ECO routes its 40 nets incrementally and leaves this as it was.
- ECO 1's same-cycle rule (a cube that ends in the clearing cycle is kept)
  is proved through equivalence with the RTL but reached by no bench run.

The RTL of release 1.1 is frozen from commit dd7c4a5; a later change is an
ECO with its patch in `eco/`.

## Targets and results

Top figures are those of the top with ECO 1, from its sign-off run
recorded in `runs/top_07_eco1_cube_lat_clear.rst` and repeated by the
release run above. Tile figures, and the rows marked release 1.1, come from
the `make signoff` at 5b193a5 (`runs/top_06_latency_and_gate_closing.rst`),
whose layouts the release run rebuilt byte for byte.

| target | limit | measured |
|---|---|---|
| core clock | 714 ps: no negative slack, setup at SS and hold at FF (and TT) in func, shift and mbist | tile: setup +9.9 ps, hold +5.9 ps; top: setup +8.1 ps at flip-flops and SRAM pins (0 ps at the scan entry lockup latches, which borrow), hold +9.3 ps; flat across the hierarchy: setup +5.9 ps (SS), hold +9.0 ps (FF), face paths at least +16.8 ps setup and +141.3 ps hold (`make eco-flat`) |
| sustained round interval | at most 12 cycles | 12 (sign-off bench figure, both levels) |
| tile cube latency | at most 96 cycles | 68 (sign-off bench figure) |
| tile outline | at most 5,250 um2 (goal) | 5,200.9 um2, 72.14 x 72.09 um |
| top outline | at most 120,000 um2 (goal) | 119,214 um2, 427.84 x 278.64 um |
| tile size | estimate 36,000 cells | 21,854 after synthesis |
| top's own logic | estimate 25,000, ceiling 50,000 cells | 45,740 after synthesis of the patched RTL; release 1.1: 45,848 after synthesis, 57,979 placed (`make check`) |
| tile starting utilization | 64% | 64.0% (`make check LEVEL=rgd_tile`) |
| channels between tiles | at most 12 um | 9.98 to 10.03 um (`make check LEVEL=rgd_top`) |
| SLVT share | at most 32% of cells | tile 28.1%; top 12.4% of 79,699 routed cells (`make eco-check`) |
| clock-gated flip-flops | at least 95% | tile 99.7%, top 97.6% (`make eco-check`) |
| clock insertion and skew across the hierarchy | 650 ps and 120 ps, over every flip-flop and SRAM clock pin | SS: 421.5 ps and 48.7 ps; FF: 256.9 ps and 35.3 ps (`make eco-clock-tree`) |
| static IR drop | 3% per rail at 1.25 times full-load power, both levels together | VDD 1.04%, VSS 1.33% (top 0.62% and 0.85%, tile 0.42% and 0.48%), the SRAMs' share an estimate (`make eco-ir-total`) |
| idle and quarter-load power | 15% and 40% of full-load standard-cell power | idle 5.37 mW (6.7%) and quarter load 21.62 mW (27.1%) of 79.83 mW at full load, typical corner; SRAMs 4.43 mW more at full load (estimate) (`make eco-power`; release 1.1's tables in `doc/power.rst` are the same) |
| top global routing | no overflow | 5 gcell edges one track over, at SRAM edges; detailed routing clean (open, `signoff/pending`) |
| frame latency | fixed by the specification (interface, Frame latency) | 184 + R (first window of a slot) and 191 + R cycles exactly for a window alone, at most 191 + R + 96 (n + 1) under rated load; checked on 430 frames of five bench runs |
| clock-gate closing | fixed by the specification (Clocks, resets and modes) | stage gates 7 and tile root gates 9 cycles after `rst_n` rises, every gate within 2 cycles of the last frame (`make stage-gate-check`) |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | tile: passes; top with ECO 1: 25 of 30 (open, `signoff/pending`), control logic 17 of 20 |
| ECO 1 against release 1.1 | no cell moved; cells added and nets rerouted within the trial's bounds; ports, pins, outline, clock tree and placement unchanged; LEF unchanged | 0 moved, 17 added (goal 17), 40 nets rerouted (goal 40), 0 removed or resized; frozen table 6 of 6; LEF equal (`make eco-views`); netlist proved equal to the patched RTL (`make eco-equivalence`, sign-off equiv and rtl) |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, and PASS with `--release`; top with ECO 1: SIGNOFF OPEN (mutants); `--release` not recorded |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), power tables (`power.rst`), pictures |
| `rtl/` | SystemVerilog: `tile/` the hardened tile, `top/` the top's units, `common/` wrappers of SRAMs, clock gates and synchronizers |
| `model/` | Python reference model, bench case writer and syndrome source |
| `tb/`, `tests/` | self-checking testbench, SRAM and cell models for simulation, generated case files and their generator, and the own checks' benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree and routing scripts by level, the layout checks, flat timing, power and IR scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | ECO 1: the RTL patch, the bench, model and case generator patch, the ECO script, its make rules and own checks, the patched design's description and the frozen layouts' checksums |
| `signoff/` | sign-off configurations, locked limits and open items (`rgd_top_eco1.toml` is the shipped top) |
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
| `make signoff` | the tile and the frozen top from a clean checkout to GDS, ECO 1 on the top, the sign-off command on the tile and on the ECO top, and the scripts below; `signoff/rgd_top.toml` still runs on the frozen top alone |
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
| `make release-check` | the frozen tile and top DEFs against release 1.1's checksums, also seen to fail on a changed copy |
| `make eco-finish` | ECO 1 on the released routed top, through the flow's final report and GDS (`eco-source`, `eco-synth` and `eco-route` are its steps) |
| `make eco-views` | the ECO top's views under the top's names, with the LEF compared to release 1.1's |
| `make eco-equivalence` | the ECO's routed netlist proved equal to the patched RTL |
| `make eco-check`, `eco-flat`, `eco-clock-tree`, `eco-power`, `eco-ir`, `eco-ir-total`, `eco-scan-sim`, `eco-scan-reset`, `eco-scan-reset-fault`, `eco-xcheck` | the own checks above, on the ECO's database |
| `python3 -m model.rgd_model --selftest` | reference model self-test |
| `python3 tests/gen_cases.py` | regenerates the bench case files |

`build/` holds every result and is never committed.
