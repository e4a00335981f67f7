# Tomball-RGD

Tomball-RGD is the renormalization-group surface-code decoder block of a
fault-tolerant decoder ASIC. It decodes one stabilizer basis of up to 64 logical
patches: syndrome rounds enter on a 128-bit stream, eight identical tiles pair
defects in space-time cubes, the top resolves what the tiles leave over in
three coarser levels, and updated correction frames leave on a second 128-bit
stream. Configuration is on APB. The block is built in ASAP7 at 1.4 GHz with
22 SRAMs.

![placed top](doc/images/rgd_top_placed.png)

**This block is not signed off.** The table below gives each target against
its latest measured figure and the run that made it.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, func, SS | 714 ps | tile placed worst slack +14.6 ps | runs/tile_03_growth_at_placement.rst |
| Vt mix | SLVT at most 32% of cells | tile placed 14.3% | runs/tile_03_growth_at_placement.rst |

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
| `make test` | the test command: what CI runs (`.ci/run`) |
| `make synth LEVEL=rgd_tile` | synthesis of a level |
| `make place LEVEL=rgd_tile` | floorplan, scan, power grid and placement |
| `make check LEVEL=rgd_tile` | placed design against the floorplan and scan targets |
| `make early LEVEL=rgd_tile` | early sign-off on the placed design |
| `python3 -m model.rgd_model --selftest` | reference model self-test |
| `python3 tests/gen_cases.py` | regenerates the bench case files |

`build/` holds every result and is never committed.
