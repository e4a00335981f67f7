# Tomball-RGD

Tomball-RGD is the renormalization-group surface-code decoder block of a
fault-tolerant decoder ASIC. It decodes one stabilizer basis of up to 64 logical
patches: syndrome rounds enter on a 128-bit stream, eight identical tiles pair
defects in space-time cubes, the top resolves what the tiles leave over in
three coarser levels, and updated correction frames leave on a second 128-bit
stream. Configuration is on APB. The block is built in ASAP7 at 1.4 GHz with
22 SRAMs.

![placed top](doc/images/rgd_top_placed.png)

**This block is not signed off.** The tile passes sign-off. The top is
routed to GDS, and its last whole sign-off run passes every check but the
mutant check, which stays open with a row of its own in `signoff/pending`,
and the record, which had no row for the top until that run.
The clock report across the hierarchy misses the skew limit by 0.9 ps, on
the SRAM clock pins. The table below gives each target against its latest
measured figure and the run that made it.

The RTL is frozen from commit dd7c4a5. A later RTL change needs a reason
from a report, a review finding or a failing test, given in its commit.

## Targets and results

Figures come from the runs named beside them. Both levels were rebuilt
and the top signed off whole in `runs/top_04_signoff_config.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, func | 714 ps, no negative slack at SS (setup) and SS and FF (hold) | tile: setup +9.9 ps, hold +5.9 ps; top: setup 0 ps, hold met in every mode and corner; flat across the hierarchy: setup +8.8 ps (SS), hold +10.2 ps (FF) | `runs/top_04_signoff_config.rst` |
| sustained round interval | at most 12 cycles | 12.00 at full load, 9.09 from a source that never idles | bench runs `workload` and `saturate` on the RTL |
| tile cube latency | at most 96 cycles | 68 (`CUBE_LAT`) | bench run `workload` on the RTL |
| tile size | estimate 36,000 cells | 21,854 after synthesis, 26,361 routed, 72.1 um square | `runs/tile_04_routed.rst` |
| top's own logic | estimate 25,000, ceiling 50,000 cells | 45,848 after synthesis, 57,979 routed | `runs/top_04_signoff_config.rst` |
| tile starting utilization | 64% | 64.0% | `make check LEVEL=rgd_tile` |
| channels between tiles | at most 12 um | 9.98 to 10.03 um | `make check LEVEL=rgd_top` |
| SLVT share | at most 32% of cells | tile 20.0%, top 3.7% routed | `runs/tile_04_routed.rst`, `make check LEVEL=rgd_top` |
| clock-gated flip-flops | at least 95% | 99.7% tile, 97.6% top | `make check` at each level |
| clock insertion and skew | 650 ps and 120 ps across the hierarchy | 484.2 ps and 120.9 ps at SS over every register and SRAM clock pin (flip-flops alone 39 ps); H-tree not built | `make clock-tree-report`, `runs/top_04_signoff_config.rst` |
| static IR drop | 3% at 1.25 times full load (0.6% tile, 1.8% top at the workload) | top 1.08%, tile 0.38% at full load, fed at the bumps | `make ir`, `runs/top_04_signoff_config.rst` |
| idle and quarter-load power | 15% and 40% of full load | 7.0% and 27.3% of 80.67 mW standard-cell power at the typical corner | `make power`, `runs/top_04_signoff_config.rst` |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS; top: SIGNOFF OPEN (mutants 24 of 30, bar 26) | `runs/top_04_signoff_config.rst` |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog: `tile/` the hardened tile, `top/` the top's units, `common/` wrappers of SRAMs, clock gates and synchronizers |
| `model/` | Python reference model, bench case writer and syndrome source |
| `tb/`, `tests/` | self-checking testbench, SRAM and cell models for simulation, generated case files and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts by level, and the layout checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
Yosys, KLayout and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and the steps each runs are listed in `tools/README.rst`.

## Use

| command | what it does |
|---|---|
| `make test` | the test command, which CI runs through `.ci/run` |
| `make synth LEVEL=rgd_tile` | synthesis of a level |
| `make place LEVEL=rgd_tile` | floorplan, scan, power grid and placement |
| `make check LEVEL=rgd_tile` | placed design against the floorplan and scan targets |
| `make early LEVEL=rgd_tile` | early sign-off on the placed design |
| `make finish LEVEL=rgd_tile` | clock tree, routing, fill, parasitics and GDS |
| `make views LEVEL=rgd_tile` | a level's abstract LEF, slow, typical and fast Liberty and, once routed, its GDS, netlist, SPEF and SDC |
| `make image LEVEL=rgd_top` | picture of the placed design (`doc/images/` holds a copy) |
| `make xcheck`, `make xcheck LEVEL=rgd_tile` | four-state reset check of the top's RTL or of a level's netlist |
| `make scan-sim LEVEL=rgd_tile` | scan shift through every chain of the placed (or, with `SCAN_DEF`, routed) netlist |
| `make equivalence LEVEL=rgd_top` | routed netlist of a level proved equal to its RTL |
| `make flat` | flat timing of the routed top with its eight routed tiles, SS and FF, with every face path between tiles |
| `make clock-tree-report` | clock insertion and skew across the hierarchy against the specification's limits |
| `make power`, `make ir LEVEL=rgd_top` | idle, quarter-load and full-load power tables, and the full-load IR drop of a level fed at the bumps |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the scripts above |
| `python3 -m model.rgd_model --selftest` | reference model self-test |
| `python3 tests/gen_cases.py` | regenerates the bench case files |

`build/` holds every result and is never committed.
