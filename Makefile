LEVEL ?= rgd_tile
NUM_CORES := 8

config := flow/$(LEVEL)/config.mk
build := build/$(LEVEL)
results := $(build)/results
logs := $(build)/logs
reports := $(build)/reports
objects := $(build)/objects
synthesis := $(build)/synthesis
netlist := $(synthesis)/$(LEVEL).v

include $(config)
include tools/tools.mk

constraints := $(wildcard $(dir $(SDC_FILE))*.sdc)
floorplan_scripts := $(PRE_FLOORPLAN_TCL) $(FOOTPRINT_TCL) $(POST_FLOORPLAN_TCL) \
	$(MACRO_PLACEMENT_TCL) $(TAPCELL_TCL) $(PDN_TCL)
place_scripts := $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) \
	$(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) \
	$(PRE_RESIZE_TCL) $(POST_RESIZE_TCL) \
	$(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
cts_scripts := $(PRE_CTS_TCL) $(POST_CTS_TCL)
route_scripts := $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) \
	$(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)

.PHONY: help synth floorplan place cts route finish check early views clean

help:
	@echo "make synth     LEVEL=name   netlist and first database"
	@echo "make floorplan LEVEL=name   die, pins, scan flops, power grid"
	@echo "make place     LEVEL=name   scan chains, global and detailed placement"
	@echo "make cts       LEVEL=name   clock tree"
	@echo "make route     LEVEL=name   global and detailed routing"
	@echo "make finish    LEVEL=name   fill, final reports, GDS"
	@echo "make check     LEVEL=name   placed design against the floorplan and scan targets"
	@echo "make early     LEVEL=name   early sign-off on the placed DEF"
	@echo "make views     LEVEL=name   abstract LEF and slow and fast Liberty of a partition"
	@echo "make clean     LEVEL=name   remove build/name"
	@echo "levels: $(notdir $(patsubst %/config.mk,%,$(wildcard flow/*/config.mk)))"

synth: $(results)/1_synth.odb
floorplan: $(results)/2_floorplan.def
place: $(build)/placed.def
cts: $(results)/4_cts.def
route: $(results)/5_route.def
finish: $(results)/6_final.def

$(build) $(results) $(logs) $(synthesis):
	mkdir -p $@

$(netlist): $(VERILOG_FILES) $(constraints) $(config) tools/synth.tcl tools/tools.mk | $(synthesis) $(logs)
	$(synthesize)

$(results)/1_2_yosys.v: $(netlist) | $(results)
	cp -p $< $@

$(results)/1_2_yosys.sdc: $(SDC_FILE) | $(results)
	echo "source $(abspath $(SDC_FILE))" > $@

$(results)/1_synth.odb: $(results)/1_2_yosys.v $(results)/1_2_yosys.sdc
	$(layout) do-1_synth

$(results)/2_floorplan.odb: $(results)/1_synth.odb $(config) $(floorplan_scripts)
	$(layout) do-floorplan

$(results)/3_place.odb: $(results)/2_floorplan.odb $(place_scripts)
	$(layout) do-place

$(results)/4_cts.odb: $(results)/3_place.odb $(cts_scripts)
	$(layout) do-cts

$(results)/5_route.odb: $(results)/4_cts.odb $(route_scripts)
	$(layout) do-route

$(results)/6_final.odb: $(results)/5_route.odb
	$(layout) do-finish

$(results)/%.def: $(results)/%.odb
	$(write_def)

$(build)/placed.def: $(results)/3_place.def
	cp $< $@

check: $(results)/2_floorplan.def $(build)/placed.def
	openroad -python -exit -no_splash flow/checks/check_layout.py \
		--targets flow/checks/$(LEVEL).toml \
		--floorplan $(results)/2_floorplan.def --placed $(build)/placed.def \
		--lef $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)

# partition views, from the placed database until the routed one is in use
views := $(build)/views
VIEW_SOURCE ?= 3_place
VIEW_SPEF ?=

views: $(views)/$(LEVEL).lef

$(views)/$(LEVEL).lef: $(results)/$(VIEW_SOURCE).odb constraints/$(LEVEL)/views.sdc flow/common/write_views.tcl
	$(write_views)

early: $(build)/placed.def
	signoff run signoff/$(LEVEL).toml --early $<

clean:
	rm -rf $(build)

# the test command: what CI runs on a clean checkout
.PHONY: test ci
test: ci

ci:
	python3 flow/ci_steps.py
