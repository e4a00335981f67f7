# ECO 2 (the ACTIVE register) on the routed top of release 1.3
# The top's settings stand. The RTL is the patched copy in the build folder,
# which synthesis reads as the reference of the equivalence check.
include $(dir $(lastword $(MAKEFILE_LIST)))../rgd_top/config.mk

export FLOW_VARIANT = eco2
eco_source := $(project_dir)/build/rgd_top_eco2/src
export VERILOG_FILES = $(patsubst $(project_dir)/rtl/%,$(eco_source)/rtl/%, \
                         $(sort $(wildcard $(project_dir)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(project_dir)/rtl/top/*.sv)))

# ECO
# The script opens release 1.3's routed top, takes spare gates matching the
# pattern, taps the register bank's and the reset register's flops, and
# routes the changed nets on M2 to M4 only.
export ECO_START = $(project_dir)/build/rgd_top/results/6_final.odb
export ECO_SDC = $(project_dir)/build/rgd_top/results/6_final.sdc
export ECO_BANK = u_reg_bank
export ECO_RESET_REGISTER = u_clk_rst.reset_bank
export ECO_SPARE_PATTERN = spare_*
