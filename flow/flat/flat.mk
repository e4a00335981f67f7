# flat timing and clock tree across the hierarchy, one session a corner
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 3
FLAT_CLOCK ?= clk
FLAT_SDC ?= constraints/rgd_top/func.sdc
FLAT_TOP_DATABASE ?= build/rgd_top/results/6_final.odb
FLAT_TOP_NETLIST ?= build/rgd_top/results/6_final.v
FLAT_TOP_SPEF ?= build/rgd_top/results/6_final.spef
FLAT_TILE_DATABASE ?= build/rgd_tile/results/6_final.odb
FLAT_TILE_NETLIST ?= build/rgd_tile/results/6_final.v
FLAT_TILE_SPEF ?= build/rgd_tile/results/6_final.spef

# The whole-hierarchy limits are the specification's. The shares between
# the top and a tile follow the Tomball-RGD specification, section "Clocks,
# resets and modes".
CLOCK_INSERTION_LIMIT ?= 650
CLOCK_SKEW_LIMIT ?= 120
CLOCK_TOP_INSERTION_LIMIT ?= 280
CLOCK_TILE_INSERTION_LIMIT ?= 300
CLOCK_TILE_SKEW_LIMIT ?= 50
CLOCK_PIN_SKEW_LIMIT ?= 30
CLOCK_TOP_SKEW_LIMIT ?= 40

FLAT_BUILD ?= build/flat
flat_build = $(FLAT_BUILD)
flat_value = $(patsubst $(1):%,%,$(shell env MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/rgd_top/config.mk) print-$(1)))
flat_cell_libs_SS = $(call flat_value,WC_NLDM_LIB_FILES)
flat_cell_libs_FF = $(call flat_value,BC_NLDM_LIB_FILES)

# The SRAMs have a typical view only, which both corners read.
flat_macro_libs = $(filter-out %/rgd_tile_slow.lib,$(call flat_value,ADDITIONAL_LIBS))

flat_session = env FLAT_CORNER=$(1) \
	FLAT_CELL_LIBS='$(flat_cell_libs_$(1))' \
	FLAT_MACRO_LIBS='$(flat_macro_libs)' \
	FLAT_TOP=rgd_top FLAT_TILE=rgd_tile \
	FLAT_TOP_DATABASE=$(FLAT_TOP_DATABASE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TILE_DATABASE=$(FLAT_TILE_DATABASE) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_SDC=$(FLAT_SDC) FLAT_REPORTS=$(flat_build) \
	CLOCK_NAME=$(FLAT_CLOCK) \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	CLOCK_TOP_INSERTION_LIMIT=$(CLOCK_TOP_INSERTION_LIMIT) CLOCK_TILE_INSERTION_LIMIT=$(CLOCK_TILE_INSERTION_LIMIT) \
	CLOCK_TILE_SKEW_LIMIT=$(CLOCK_TILE_SKEW_LIMIT) CLOCK_PIN_SKEW_LIMIT=$(CLOCK_PIN_SKEW_LIMIT) \
	CLOCK_TOP_SKEW_LIMIT=$(CLOCK_TOP_SKEW_LIMIT) \
	FLAT_STEP=$(2) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat/session.tcl > $(flat_build)/$(or $(3),$(2))_$(1).log 2>&1

# The corners run side by side, one session each, and the target fails at
# the end if any did. The inputs are read from the other levels' build
# folders and never remade from here.
define flat_corners
mkdir -p $(flat_build)
for corner in $(FLAT_CORNERS); do \
	rm -f $(flat_build)/$(1)_$$corner.rpt $(flat_build)/$(1)_$$corner.status; \
	echo "$(1) at $$corner, log in $(flat_build)/$(1)_$$corner.log"; \
	case $$corner in \
	SS) ( $(call flat_session,SS,$(1)); echo $$? > $(flat_build)/$(1)_SS.status ) & ;; \
	FF) ( $(call flat_session,FF,$(1)); echo $$? > $(flat_build)/$(1)_FF.status ) & ;; \
	*) echo 1 > $(flat_build)/$(1)_$$corner.status; echo "FAIL: unknown corner $$corner" ;; \
	esac; \
done; \
start=$$(date +%s); \
wait; \
echo "$(1): $$(( $$(date +%s) - start )) s"; \
status=0; \
for corner in $(FLAT_CORNERS); do \
	report=$(flat_build)/$(1)_$$corner.rpt; \
	log=$(flat_build)/$(1)_$$corner.log; \
	echo; \
	if [ -f $$report ]; then cat $$report; fi; \
	grep -s '^FAIL:' $$log; \
	if [ "$$(cat $(flat_build)/$(1)_$$corner.status 2>/dev/null)" != 0 ] || ! grep -qx 'RESULT: PASS' $$report 2>/dev/null; then \
		status=1; \
		grep -q '^RESULT: FAIL' $$report 2>/dev/null || echo "FAIL: $(1) at $$corner ended without a result, see $$log"; \
	fi; \
done; \
exit $$status
endef

.PHONY: flat clock-tree-report

flat:
	@$(call flat_corners,timing)

clock-tree-report:
	@$(call flat_corners,clock_tree)

# timing model of the tile against flat timing
# Each tile pin is timed once with the tile's routed netlist and parasitics
# and once with its Liberty view, setup at SS and hold at FF as at sign-off.
# The sessions run one after the other to keep within FLAT_THREADS.
MODEL_CORNERS ?= SS FF
MODEL_TILE_LIB_SS ?= build/rgd_tile/views/rgd_tile_slow.lib
MODEL_TILE_LIB_FF ?= build/rgd_tile/views/rgd_tile_fast.lib

# The model may show at most 5 ps more slack than flat timing on a port
# path, a quarter of the setup uncertainty, since sign-off would count that
# slack, and at most 40 ps less, about what the 5% derate applied a second
# time to the tile's clock and port delays and the lost clock reconvergence
# credit inside the tile come to. Both views are now read with that credit
# off (flow/flat/port_paths.tcl), and the bound is kept as it was.
MODEL_OPTIMISM ?= 5
MODEL_PESSIMISM ?= 40

model_inputs := $(abspath $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SDC)) flow/flat/load.tcl flow/flat/port_paths.tcl
model_flat_inputs := $(model_inputs) $(abspath $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF))

$(flat_build)/port_paths_flat_%.txt: $(model_flat_inputs)
	mkdir -p $(flat_build)
	$(call flat_session,$*,port_paths,port_paths_flat) || (rm -f $@; tail -20 $(flat_build)/port_paths_flat_$*.log; false)
	test -f $@

$(flat_build)/port_paths_model_%.txt: $(model_inputs) FORCE
	mkdir -p $(flat_build)
	env FLAT_TILE_MODEL=$(abspath $(MODEL_TILE_LIB_$*)) $(call flat_session,$*,port_paths,port_paths_model) \
		|| (rm -f $@; tail -20 $(flat_build)/port_paths_model_$*.log; false)
	test -f $@

.PHONY: model-compare
model-compare: $(foreach corner,$(MODEL_CORNERS),$(flat_build)/port_paths_flat_$(corner).txt \
		$(flat_build)/port_paths_model_$(corner).txt) flow/flat/model_compare.py
	python3 flow/flat/model_compare.py --reports $(flat_build) --corners $(MODEL_CORNERS) \
		$(foreach corner,$(MODEL_CORNERS),--model $(corner)=$(abspath $(MODEL_TILE_LIB_$(corner)))) \
		--optimism $(MODEL_OPTIMISM) --pessimism $(MODEL_PESSIMISM) --out $(flat_build)/model_compare.rpt
