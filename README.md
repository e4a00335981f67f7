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
routed to GDS and has had one whole sign-off run, which fails on items that
`signoff/pending` lists with their figures. The table below gives each target
against its latest measured figure and the run that made it.

The RTL is frozen from commit dd7c4a5. A later RTL change needs a reason
from a report, a review finding or a failing test, given in its commit.

## Targets and results

Figures come from the runs named beside them. Both levels were rebuilt and
signed off whole in `runs/top_03_routed_signoff.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, func | 714 ps, no negative slack at SS (setup) and SS and FF (hold) | tile: setup +9.9 ps, hold +5.9 ps; top: setup met (0 ps worst, SS), hold -35.1 ps at FF in shift on `presetn` | `runs/top_03_routed_signoff.rst` |
| sustained round interval | at most 12 cycles | 12.00 at full load, 9.09 from a source that never idles | bench runs `workload` and `saturate` on the RTL |
| tile cube latency | at most 96 cycles | 68 (`CUBE_LAT`) | bench run `workload` on the RTL |
| tile size | estimate 36,000 cells | 21,854 after synthesis, 26,361 routed, 72.1 um square | `runs/tile_04_routed.rst` |
| top's own logic | estimate 25,000, ceiling 50,000 cells | 44,357 after synthesis, 57,199 routed | `runs/top_03_routed_signoff.rst` |
| tile starting utilization | 64% | 64.0% | `make check LEVEL=rgd_tile` |
| channels between tiles | at most 12 um | 9.98 to 10.03 um | `make check LEVEL=rgd_top` |
| SLVT share | at most 32% of cells | tile 20.0%, top 4.5% routed | `runs/tile_04_routed.rst`, `make check LEVEL=rgd_top` |
| clock-gated flip-flops | at least 95% | 99.7% tile, 97.6% top | `make check` at each level |
| clock insertion and skew | 650 ps and 120 ps across the hierarchy | tile alone 184 ps and 14 ps at SS; across the hierarchy not yet reported, H-tree not built | `runs/tile_04_routed.rst` |
| static IR drop | 3% at 1.25 times full load (0.6% tile, 1.8% top at the workload) | tile 0.48% | `runs/tile_04_routed.rst` |
| idle and quarter-load power | 15% and 40% of full load | not measured yet; full load 101.8 mW for the top, 7.0 mW a tile (sign-off, typical corner) | `runs/top_03_routed_signoff.rst` |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS; top: SIGNOFF FAIL (structure, crossings, equiv, rtl, record; slack and mutants open) | `runs/top_03_routed_signoff.rst` |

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
| `make views LEVEL=rgd_tile` | the tile's abstract LEF, slow, typical and fast Liberty and, once routed, its GDS |
| `make image LEVEL=rgd_top` | picture of the placed design (`doc/images/` holds a copy) |
| `make xcheck`, `make xcheck LEVEL=rgd_tile` | four-state reset check of the top's RTL or of a level's netlist |
| `make scan-sim LEVEL=rgd_tile` | scan shift through every chain of the placed (or, with `SCAN_DEF`, routed) netlist |
| `python3 -m model.rgd_model --selftest` | reference model self-test |
| `python3 tests/gen_cases.py` | regenerates the bench case files |

`build/` holds every result and is never committed.
