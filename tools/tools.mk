SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)

# repair on the router's extraction after detailed routing
layout_hooks := tools/routed_repair.tcl

layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(config)) \
	OPENROAD_EXE=$(PNR_EXE) \
	POST_DETAIL_ROUTE_TCL=$(abspath $(layout_hooks)) \
	SYNTH_NETLIST_FILES=$(abspath $(netlist)) \
	WORK_HOME=$(abspath $(build)) \
	RESULTS_DIR=$(abspath $(results)) \
	LOG_DIR=$(abspath $(logs)) \
	REPORTS_DIR=$(abspath $(reports)) \
	OBJECTS_DIR=$(abspath $(objects)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

flow_value = $(patsubst $(1):%,%,$(shell $(layout) -s print-$(1)))

define synthesize
mkdir -p $(synthesis)/stages
env NUM_CORES=$(NUM_CORES) \
	DESIGN_NAME=$(DESIGN_NAME) \
	VERILOG_FILES='$(VERILOG_FILES)' \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	SYNTH_LIB_FILES='$(filter-out $(call flow_value,ADDITIONAL_LIBS),$(call flow_value,SLOW_LIB_FILES))' \
	SYNTH_MACRO_LIB_FILES='$(call flow_value,ADDITIONAL_LIBS)' \
	SYNTH_DONT_USE='$(or $(SYNTH_DONT_USE_CELLS),$(DONT_USE_CELLS))' \
	SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R \
	SYNTH_STAGES=$(synthesis)/stages \
	SYNTH_REPORTS=$(synthesis) \
	SYNTH_NETLIST=$(netlist) \
	$(SYNTH_EXE) tools/synth.tcl > $(logs)/1_synthesis.log 2>&1 \
	|| (tail -20 $(logs)/1_synthesis.log; false)
cat $(synthesis)/summary.rpt
endef

define write_def
env DATABASE=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/write_def.tcl > $@.log 2>&1 \
	|| (tail -20 $@.log; false)
endef

# One session of a metal-only ECO: $(1) the script, $(2) its folder, $(3)
# the database that the last session writes, $(4) settings that replace the
# level's. The sessions pass their work on in the folder.
define eco_session
env ECO_REPORTS=$(abspath $(2))/reports ECO_SPARES_USED=$(abspath $(2))/spares_used.txt \
	ECO_PLAN=$(abspath $(2))/plan.txt ECO_PATCHED=$(abspath $(2))/patched.odb \
	ECO_PATCHED_DEF=$(abspath $(2))/patched.def ECO_ROUTES=$(abspath $(2))/routes.txt ECO_OUT=$(abspath $(3)) \
	ECO_LEFS='$(strip $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS))' \
	ECO_LIBS='$(strip $(call flow_value,SLOW_LIB_FILES))' $(4) \
	$(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(1) > $(2)/$(basename $(notdir $(1))).log 2>&1 \
	|| (tail -20 $(2)/$(basename $(notdir $(1))).log; false)
endef

# one session a corner
view_corner = env DATABASE=$(abspath $<) \
	VIEW_LIB_FILES='$(call flow_value,$(1))' \
	VIEW_SDC=$(abspath constraints/$(LEVEL)/views.sdc) \
	VIEW_SPEF='$(VIEW_SPEF)' \
	SET_RC_TCL=$(strip $(call flow_value,SET_RC_TCL)) \
	DESIGN_NAME=$(DESIGN_NAME) \
	VIEW_LIBRARY=$(LEVEL)_$(2) \
	VIEW_LIB=$(abspath $(views)/$(LEVEL)_$(2).lib) \
	$(3) \
	$(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/write_views.tcl > $(views)/$(2).log 2>&1 \
	|| (tail -20 $(views)/$(2).log; false)

define write_views
mkdir -p $(views)
$(call view_corner,SLOW_LIB_FILES,slow,VIEW_LEF=$(abspath $(views)/$(LEVEL).lef) VIEW_SDC_OUT=$(abspath $(views)/$(LEVEL).sdc))
$(call view_corner,TC_NLDM_LIB_FILES,typical,)
$(call view_corner,FAST_LIB_FILES,fast,)
endef

# equivalence of the last netlist with the RTL
include tools/eqcheck.mk

# the simulation macros: simulate, simulate_netlist, simulate_activity,
# simulate_logged and simulate_fails
include tools/poppy.mk

