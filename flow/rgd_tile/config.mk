level_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(level_dir)/../..)

# design
export DESIGN_NAME = rgd_tile
export CUBE_EDGE = 8
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(project_dir)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(project_dir)/rtl/tile/*.sv))
export SDC_FILE = $(project_dir)/constraints/rgd_tile/flow.sdc

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
# Synthesis maps no scan flop, because the floorplan swaps every flop for its
# scan twin. Placement may then size the scan flops and change their
# threshold, which the growth recurrence needs at both of its ends.
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDFH*
export LAYER_PARASITICS_FILE = $(level_dir)/layer_rc.tcl

# floorplan
export START_UTILIZATION = 64
# The pins stand in a margin of four rows round the core.
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(level_dir)/die_area.tcl
export FOOTPRINT_TCL = $(level_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(project_dir)/flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(level_dir)/pdn.tcl

# scan
export SCAN_CHAINS = 8
export SCAN_CLOCK_GATE_ENABLE = scan_en
export SCAN_SYNCHRONIZERS =

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(project_dir)/flow/common/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.70
# spare groups, fixed before detailed placement
export POST_GLOBAL_PLACE_TCL = $(level_dir)/spares.tcl
export POST_RESIZE_TCL = $(project_dir)/flow/common/place_repair.tcl

# clock tree
# The root gates are placed at the clock pin before the tree is built, and
# timing is repaired only once the port budgets follow the tree. SLVT buffers
# keep the insertion under 200 ps at SS, and with it the spread that the 5%
# derates open between the early and late clock, which the port paths must
# fit between their setup and hold budgets.
export PRE_CTS_TCL = $(level_dir)/clock_root.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                      BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(project_dir)/flow/common/cts_repair.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(level_dir)/global_route.tcl
