# ECO 1 on the routed top of release 1.1
# The top's own settings stand unchanged. Only the RTL differs: it is the
# copy in the build folder with the ECO's patches applied, which synthesis
# reads for the equivalence reference.
include $(dir $(lastword $(MAKEFILE_LIST)))../rgd_top/config.mk

eco_source := $(project_dir)/build/rgd_top_eco1/src
export VERILOG_FILES = $(patsubst $(project_dir)/rtl/%,$(eco_source)/rtl/%, \
                         $(sort $(wildcard $(project_dir)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(project_dir)/rtl/top/*.sv)))

# ECO
# The script starts from the released top's routed database and constraints.
# Fill is taken out around each new cell within the window and put back
# where no new cell lands, and hold is repaired on the changed paths to the
# top's own margin.
export ECO_START = $(project_dir)/build/rgd_top/results/6_final.odb
export ECO_SDC = $(project_dir)/build/rgd_top/results/6_final.sdc
export ECO_SCRIPT = $(project_dir)/eco/eco_1.tcl
export ECO_WINDOW_X = 3
export ECO_WINDOW_ROWS = 2
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
