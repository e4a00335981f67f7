level_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(level_dir)/../..)

# design
export DESIGN_NAME = rgd_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(project_dir)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(project_dir)/rtl/top/*.sv))
export SDC_FILE = $(project_dir)/constraints/rgd_top/flow.sdc

# macros: the hardened tile and the SRAMs
TILE_VIEWS ?= $(project_dir)/build/rgd_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/rgd_tile.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_GDS = $(TILE_VIEWS)/rgd_tile.gds
export GDS_ALLOW_EMPTY = fakeram_.*

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/rgd_tile_slow.lib \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/rgd_tile_fast.lib \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(TILE_VIEWS)/rgd_tile_slow.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export LAYER_PARASITICS_FILE = $(level_dir)/layer_rc.tcl

# floorplan
# The die follows from the tile's LEF and the SRAM band, and the floorplan
# scripts place every macro. Rows stop 1 um beside a macro and 0.54 um above
# or below one. The macro placer, which finds every macro
# fixed, still puts a soft blockage of its halo around each, so the halo is
# kept to the same keep-out, or it would cover the logic bands.
export PRE_FLOORPLAN_TCL = $(level_dir)/die_area.tcl
export MACRO_PLACEMENT_TCL = $(level_dir)/macro_place.tcl
export TAPCELL_TCL = $(level_dir)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1.0 0.54
export PDN_TCL = $(level_dir)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Ports are placed after a first placement, on M7 only, three tracks apart.
export PRE_IO_PLACEMENT_TCL = $(level_dir)/pins.tcl
export IO_PLACER_V = M7
export IO_PLACER_H = M6
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.65

# scan
# The source runs each of the eight chains through one tile, with a lockup
# latch wherever it leaves the tile, and ends it on scan_out. The top's own
# flops join each chain after its last latch, and the pclk flops form one
# segment inside one chain, with a lockup latch at each end.
export POST_FLOORPLAN_TCL = $(project_dir)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(project_dir)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_START = exit_latch
export SCAN_SEGMENT_CLOCK = pclk
export SCAN_CLOCK_GATE_ENABLE = scan_en
export SCAN_SYNCHRONIZERS = *sync_first*
# scan_out shows the last flop of each chain after a reset, so each chain
# ends on a flop that the core reset makes known and whose fan-in reaches
# no SRAM or tile: the core reset's registered copies are named here.
export SCAN_CHAIN_END_RESETS = u_clk_rst.reset_* u_clk_rst.tile_reset* \
                               u_clk_rst.gate_reset* u_clk_rst.core_reset_state*
# spare groups, fixed before detailed placement
export POST_GLOBAL_PLACE_TCL = $(level_dir)/spares.tcl
export POST_RESIZE_TCL = $(project_dir)/flow/common/place_repair.tcl

# clock tree
# Timing is repaired only once the port budgets follow the tree, as in the
# tile, and SLVT buffers keep the insertion from the port to the tile pins
# within the top's 280 ps share.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                      BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL = $(level_dir)/macro_clock_detach.tcl
export POST_TREE_TCL = $(level_dir)/clock_tree.tcl $(level_dir)/pclk_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(project_dir)/flow/common/cts_repair.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(level_dir)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(level_dir)/route_final.tcl
