# Tomball-RGD, release 1.1

Tomball-RGD is the renormalization-group surface-code decoder block of a
fault-tolerant decoder ASIC. It decodes one stabilizer basis of up to 64 logical
patches: syndrome rounds enter on a 128-bit stream, eight identical tiles pair
defects in space-time cubes, the top resolves what the tiles leave over in
three coarser levels, and updated correction frames leave on a second 128-bit
stream. Configuration is on APB. The block is a hard macro of 427.8 x 278.6
um in ASAP7 at 1.4 GHz, with eight hardened tiles and 22 SRAMs.

![routed top with its clock nets](doc/images/rgd_top_routed.png)

Release 1.1 is the commit that carries this README. Its figures come from
`make signoff` at commit 5b193a5 in a fresh clone (build folder empty at
the start, both levels from RTL to GDS, the sign-off command on each and
every own script), recorded in `runs/top_06_latency_and_gate_closing.rst`.
The first invocation built both levels and passed every step up to the
top's sign-off, which ran out of memory beside other runs; a second
invocation in the same checkout, with the layouts up to date, passed every
step. Both layouts are byte-identical to release 1.0's
(`runs/top_05_designed_clock_tree.rst`), so its layout, timing, power and
IR figures stand. Release 1.1 adds the frame latency and the clock-gate
closing times to the specification, with checks for both. Later commits
change only documents and records. The chip team's notes, with the views
and how to read them in, are in `doc/integration.rst`.

**What is signed off.** The tile, `rgd_tile`: SIGNOFF PASS in that run,
and SIGNOFF PASS with `signoff run --release`.

**What is not.** The top, `rgd_top`, is SIGNOFF OPEN: every check passes
but the mutant check, which stays open with a row in `signoff/pending`.
`signoff run --release` at the top gives SIGNOFF FAIL, 28 passed; failed:
mutants, since the release bars take no pending row. Open items, with
their best figures and causes:

- Top mutants: 25 of 30 caught (bar 26), 17 of 20 in control logic (bar
  14). Survivor 17 of release 1.0 is now caught by the bench's frame
  latency check. No bench can reach the five left: 6 and 13 need states
  that the top never reaches (a west-end tile's column 0 at growth step 2,
  a tile starting later than its neighbours), 15 changes a latch whose input
  the RTL ties low and which carries a scan chain in the netlist, and 23 and
  26 only keep clock gates open. The check's proof, which would replace
  such mutants, decides none of them: each proof runs under a fixed CPU
  limit that the configuration's `patience = 4` does not raise, so the row
  in `signoff/pending` starts with 'tool:'. No own proof stands in for
  those proofs; for 23 and 26, `make stage-gate-check` asserts the gates'
  closing times on the RTL and fails on both changes. The analysis of each
  survivor is in `runs/top_06_latency_and_gate_closing.rst`.
- Top global routing ends 5 gcell edges one track over the adjusted
  capacity, each at an SRAM edge; detailed routing ends with no violation.
  Five attempts are recorded in `runs/top_05_designed_clock_tree.rst`;
  wider logic bands would cure it but take the die over its 120,000 um2
  goal.

The RTL is frozen from commit dd7c4a5. A later RTL change needs a reason
from a report, a review finding or a failing test, given in its commit.

## Targets and results

Unless a row says otherwise, each figure comes from the `make signoff` at
5b193a5 (`runs/top_06_latency_and_gate_closing.rst`); the layout figures are
also those of the clean run at d85fa4f (`runs/top_05_designed_clock_tree.rst`),
whose layouts are byte-identical.

| target | limit | measured |
|---|---|---|
| core clock | 714 ps: no negative slack, setup at SS and hold at FF (and TT) in func, shift and mbist | tile: setup +9.9 ps, hold +5.9 ps; top: setup +8.2 ps at flip-flops and SRAM pins (0 ps at the scan entry lockup latches, which borrow), hold +9.3 ps; flat across the hierarchy: setup +6.0 ps (SS), hold +9.0 ps (FF), face paths at least +16.8 ps setup and +141.3 ps hold |
| sustained round interval | at most 12 cycles | 12 (sign-off bench figure, both levels) |
| tile cube latency | at most 96 cycles | 68 (sign-off bench figure) |
| tile outline | at most 5,250 um2 (goal) | 5,200.9 um2, 72.14 x 72.09 um |
| top outline | at most 120,000 um2 (goal) | 119,214 um2, 427.84 x 278.64 um |
| tile size | estimate 36,000 cells | 21,854 after synthesis |
| top's own logic | estimate 25,000, ceiling 50,000 cells | 45,848 after synthesis, 57,979 placed (`make check`) |
| tile starting utilization | 64% | 64.0% (`make check LEVEL=rgd_tile`) |
| channels between tiles | at most 12 um | 9.98 to 10.03 um (`make check LEVEL=rgd_top`) |
| SLVT share | at most 32% of cells | tile 28.1%, top 3.7% (`make check`) |
| clock-gated flip-flops | at least 95% | tile 99.7%, top 97.6% (`make check`) |
| clock insertion and skew across the hierarchy | 650 ps and 120 ps, over every flip-flop and SRAM clock pin | SS: 421.5 ps and 48.7 ps; FF: 256.9 ps and 35.3 ps (`make clock-tree-report`) |
| static IR drop | 3% per rail at 1.25 times full-load power, both levels together | VDD 1.04%, VSS 1.33% (top 0.62% and 0.85%, tile 0.42% and 0.48%), the SRAMs' share an estimate (`make ir`, `make ir-total`) |
| idle and quarter-load power | 15% and 40% of full-load standard-cell power | idle 5.37 mW (6.7%) and quarter load 21.62 mW (27.1%) of 79.83 mW at full load, typical corner; SRAMs 4.43 mW more at full load (estimate) (`make power`, `doc/power.rst`) |
| top global routing | no overflow | 5 gcell edges one track over, at SRAM edges; detailed routing clean (open, `signoff/pending`) |
| frame latency | fixed by the specification (interface, Frame latency) | 184 + R (first window of a slot) and 191 + R cycles exactly for a window alone, at most 191 + R + 96 (n + 1) under rated load; checked on 430 frames of five bench runs |
| clock-gate closing | fixed by the specification (Clocks, resets and modes) | stage gates 7 and tile root gates 9 cycles after `rst_n` rises, every gate within 2 cycles of the last frame (`make stage-gate-check`) |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | tile: passes; top: 25 of 30 (open, `signoff/pending`), control logic 17 of 20 |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, and PASS with `--release`; top: SIGNOFF OPEN (mutants), SIGNOFF FAIL (mutants) with `--release` |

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the scripts below |
| `make synth LEVEL=rgd_tile` | synthesis of a level |
| `make place LEVEL=rgd_tile` | floorplan, scan, power grid and placement |
| `make check LEVEL=rgd_tile` | placed design against the floorplan and scan targets |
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
| `python3 -m model.rgd_model --selftest` | reference model self-test |
| `python3 tests/gen_cases.py` | regenerates the bench case files |

`build/` holds every result and is never committed.
