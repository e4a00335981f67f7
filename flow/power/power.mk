.PHONY: power ir

power_build := build/power
POWER_THREADS ?= 3

# testbench runs and their windows
# The workload is taken over the bench's own measurement. The quarter load
# is taken over eight round periods of its sixteen slots, from the eighth
# round on, so the window holds one full window decode of every slot. Idle
# is taken over as many cycles as the workload's measurement, well after reset.
power_cases := idle quarter workload
power_window_workload := bench
power_window_quarter := rounds:112:240
power_window_idle := cycles:2000:11216

# the specification's limits, in percent of full-load standard-cell power,
# and its SRAM power in mW at an enable every cycle
power_limits := idle=15 quarter=40
power_srams := fakeram_256x128=3.0 fakeram_256x64=1.8

power_tiles := $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))
power_tile := u_tile_5
power_volts := 0.7

# The layouts are read through absolute paths, which no rule of the flow
# matches, so that a power run never starts a layout stage.
POWER_TILE_RESULTS ?= build/rgd_tile/results
POWER_TOP_RESULTS ?= build/rgd_top/results
POWER_TILE_VIEWS ?= build/rgd_tile/views
power_tile_results := $(abspath $(POWER_TILE_RESULTS))
power_top_results := $(abspath $(POWER_TOP_RESULTS))
power_tile_views := $(abspath $(POWER_TILE_VIEWS))
power_def_rgd_tile := $(power_tile_results)/6_final.def
power_def_rgd_top := $(power_top_results)/6_final.def
power_spef_rgd_tile := $(power_tile_results)/6_final.spef
power_spef_rgd_top := $(power_top_results)/6_final.spef

# views, from the top's flow settings, read once
top_flow_value = $(patsubst $(1):%,%,$(shell env MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/rgd_top/config.mk) -s print-$(1)))
power_lefs = $(eval power_lefs := $(call top_flow_value,TECH_LEF) $(call top_flow_value,SC_LEF) \
	$(call top_flow_value,ADDITIONAL_LEFS))$(power_lefs)
power_libs = $(eval power_libs := $(call top_flow_value,TC_NLDM_LIB_FILES) $(power_tile_views)/rgd_tile_typical.lib \
	$(filter %/fakeram_256x128.lib %/fakeram_256x64.lib,$(call top_flow_value,ADDITIONAL_LIBS)))$(power_libs)
power_platform = $(strip $(call top_flow_value,PLATFORM_DIR))

# Each step that reads a layout notes its content and date, so that the
# tables can tell which layout they rest on and that all steps read one.
layout_record = for file in $(1); do \
	echo "$$(sha1sum < $$file | cut -c1-40) $$(date -r $$file '+%Y-%m-%d %H:%M') $$file"; done > $(2)

# netlists of the routed layouts
define power_netlist
mkdir -p $(dir $@)
$(call layout_record,$<,$@.layout)
env NETLIST_LEFS='$(power_lefs)' NETLIST_DEF=$< NETLIST_FILE=$(abspath $@) \
	openroad -no_init -no_splash -exit tests/def_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
endef

$(power_build)/netlist/rgd_tile.v: $(power_def_rgd_tile) tests/def_netlist.tcl
	$(power_netlist)

$(power_build)/netlist/rgd_top.v: $(power_def_rgd_top) tests/def_netlist.tcl
	$(power_netlist)

power_netlists := $(power_build)/netlist/rgd_tile.v $(power_build)/netlist/rgd_top.v
POWER_BENCH ?= tb/rgd_tb.sv
POWER_TESTS ?= tests
power_sources := $(cell_models) $(power_netlists) $(ram_models) $(POWER_BENCH) flow/power/power_window.sv

# Each case runs twice on the netlists: once to find where its window
# opens, since the simulator takes activity from a time given before the
# run, then with activity from there to the window's close.
$(power_build)/%/window_ps: $(power_sources) $(POWER_TESTS)/cases/%.txt
	mkdir -p $(power_build)/$*/probe
	ln -sfn $(abspath $(POWER_TESTS)) $(power_build)/$*/probe/tests
	$(call simulate_netlist,$(power_build)/$*/probe,rgd_tb,$(power_sources),,$(power_plusargs) +power_probe,POWER PROBE)
	awk '/^POWER WINDOW START/ {printf "%d\n", $$4 * 1000 + 0.5}' $(power_build)/$*/probe/run.log > $@
	test -s $@

$(power_build)/%/activity.saif: $(power_build)/%/window_ps
	mkdir -p $(power_build)/$*/gate
	ln -sfn $(abspath $(POWER_TESTS)) $(power_build)/$*/gate/tests
	$(call simulate_activity,$(power_build)/$*/gate,rgd_tb,$(power_sources),,$(power_plusargs) $(power_from),POWER WINDOW,$(abspath $@),rgd_tb.dut,$$(cat $(abspath $<)))

power_plusargs = +test=$* +power_window=$(power_window_$*)
power_from = +power_from_ns=$$(awk '{printf "%.3f", $$1 / 1000}' $(abspath $<))

POWER_SIM_THREADS ?= 4
$(power_build)/%/window_ps $(power_build)/%/activity.saif: SIM_THREADS := $(POWER_SIM_THREADS)

.SECONDARY: $(foreach case,$(power_cases),$(power_build)/$(case)/window_ps $(power_build)/$(case)/activity.saif)

# pin activity and power of the top's own cells and of each tile
define power_analysis
mkdir -p $(power_build)/$(1)/activity $(power_build)/$(1)/reports
$(call layout_record,$(power_def_$(2)) $(power_spef_$(2)),$(power_build)/$(1)/reports/$(2).layout)
openroad -python -exit -no_splash flow/power/pin_activity.py --saif $(power_build)/$(1)/activity.saif \
	--scopes $(3) --def $(power_def_$(2)) --lef $(power_lefs) --out $(power_build)/$(1)/activity \
	> $(power_build)/$(1)/$(2).activity.log 2>&1 || (tail -20 $(power_build)/$(1)/$(2).activity.log; false)
env POWER_LIBS='$(power_libs)' POWER_LEFS='$(power_lefs)' POWER_DEF=$(power_def_$(2)) \
	POWER_SPEF=$(power_spef_$(2)) POWER_SDC=$(abspath constraints/$(2)/func.sdc) POWER_SCOPES='$(3)' \
	POWER_ACTIVITY=$(power_build)/$(1)/activity POWER_REPORTS=$(power_build)/$(1)/reports \
	openroad -no_init -no_splash -exit -threads $(POWER_THREADS) flow/power/power.tcl \
	> $(power_build)/$(1)/$(2).power.log 2>&1 || (tail -20 $(power_build)/$(1)/$(2).power.log; false)
endef

power_analysis_inputs := flow/power/pin_activity.py flow/power/power.tcl $(power_tile_views)/rgd_tile_typical.lib

$(power_build)/%/reports/dut.power: $(power_build)/%/activity.saif $(power_def_rgd_top) $(power_spef_rgd_top) \
		$(power_analysis_inputs)
	$(call power_analysis,$*,rgd_top,rgd_tb/dut)

# every tile in one session, each on its own activity
$(power_build)/%/reports/$(power_tile).power: $(power_build)/%/activity.saif $(power_def_rgd_tile) \
		$(power_spef_rgd_tile) $(power_analysis_inputs)
	$(call power_analysis,$*,rgd_tile,$(addprefix rgd_tb/dut/,$(power_tiles)))

power_reports := $(foreach case,$(power_cases),$(power_build)/$(case)/reports/dut.power \
	$(power_build)/$(case)/reports/$(power_tile).power)
power_table = python3 flow/power/power_table.py --build $(power_build) \
	--tiles $(power_tiles) --tile $(power_tile) --netlists $(power_build)/netlist --top-def $(power_def_rgd_top) \
	--sram $(power_srams)

# The table is written on every call, so that a missed limit fails each time.
power: $(power_reports) flow/power/power_table.py
	$(power_table) --cases $(power_cases) --limit $(power_limits) --out $(power_build)/power.rst

power_full_load := $(power_build)/workload/reports/dut.power $(power_build)/workload/reports/$(power_tile).power

$(power_build)/workload/macro_power.csv: $(power_full_load) flow/power/power_table.py
	$(power_table) --cases workload --macro-power $@

# static drop at full load
# The top is fed at its bumps, on the points that the floorplan's bump
# script gives. A tile is fed where the top's straps drop onto its own grid,
# with the tile of the power table placed as in the top.
ir_build := $(power_build)/ir/$(LEVEL)
ir_scope_rgd_top := rgd_tb/dut
ir_scope_rgd_tile := rgd_tb/dut/$(power_tile)
ir_activity_rgd_top := $(power_build)/workload/activity/dut.saif
ir_activity_rgd_tile := $(power_build)/workload/activity/$(power_tile).saif
ir_report_rgd_top := $(power_build)/workload/reports/dut.power
ir_report_rgd_tile := $(power_build)/workload/reports/$(power_tile).power
ir_macro_power_rgd_top := $(power_build)/workload/macro_power.csv
ir_layers_rgd_top := M1 M7
ir_layers_rgd_tile := M1
ir_grid_rgd_top := 5
ir_grid_rgd_tile := 2
ir_resolution_rgd_top := 0.3
ir_resolution_rgd_tile := 0.06
ir_fed_rgd_top := It is fed at the bumps, alternating VDD and VSS at 50 um pitch, on the M9 straps under each pad.
ir_fed_rgd_tile := It is fed at the vias from the M7 straps of the top onto its M6 grid, with $(power_tile) placed as in the top.

$(ir_build)/layout.odb: $(power_def_$(LEVEL))
	mkdir -p $(dir $@)
	$(call layout_record,$<,$@.layout)
	env LAYOUT_LEFS='$(power_lefs)' LAYOUT_DEF=$< LAYOUT_DB=$(abspath $@) \
		openroad -no_init -no_splash -exit flow/power/layout_db.tcl > $@.log 2>&1 || (tail -20 $@.log; false)

$(power_build)/ir/rgd_top/VDD.vsrc: $(power_build)/ir/rgd_top/layout.odb flow/rgd_top/bumps.tcl flow/power/ir_sources.py
	env DATABASE=$(abspath $<) openroad -no_init -no_splash -exit flow/rgd_top/bumps.tcl > $(dir $@)bumps.log 2>&1 \
		|| (tail -20 $(dir $@)bumps.log; false)
	python3 flow/power/ir_sources.py --bumps $(dir $@)bumps.log --size 1.5 --volts $(power_volts) --out $(dir $@)

$(power_build)/ir/rgd_tile/VDD.vsrc: $(power_def_rgd_top) flow/power/ir_sources.py
	mkdir -p $(dir $@)
	openroad -python -exit -no_splash flow/power/ir_sources.py --def $< --lef $(power_lefs) \
		--instance $(power_tile) --layer M6 --size 0.5 --volts $(power_volts) --out $(dir $@) \
		> $(dir $@)sources.log 2>&1 || (tail -20 $(dir $@)sources.log; false)

# The specification's drop limit holds at 1.25 times full-load power, and
# the grid is solved there.
IR_POWER_SCALE ?= 1.25
IR_SUM_LIMIT ?= 3

$(ir_build)/ir.log: $(ir_build)/layout.odb $(ir_build)/VDD.vsrc $(ir_report_$(LEVEL)) $(ir_macro_power_$(LEVEL)) \
		$(power_spef_$(LEVEL)) flow/power/ir.tcl flow/$(LEVEL)/layer_rc.tcl
	rm -f $(ir_build)/*.png $(ir_build)/*.voltage.csv
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(power_platform) IR_LIBS='$(power_libs)' \
		IR_DATABASE=$(abspath $<) IR_LAYER_RC=$(abspath flow/$(LEVEL)/layer_rc.tcl) \
		IR_SDC=$(abspath constraints/$(LEVEL)/func.sdc) IR_SPEF=$(power_spef_$(LEVEL)) \
		IR_SCOPE=$(ir_scope_$(LEVEL)) IR_ACTIVITY=$(abspath $(ir_activity_$(LEVEL))) \
		IR_MACRO_POWER=$(if $(ir_macro_power_$(LEVEL)),$(abspath $(ir_macro_power_$(LEVEL)))) \
		IR_VOLTS=$(power_volts) IR_POWER_SCALE=$(IR_POWER_SCALE) IR_SOURCES=$(abspath $(ir_build)) IR_OUT=$(abspath $(ir_build)) \
		IR_IMAGE_LAYERS='$(ir_layers_$(LEVEL))' IR_IMAGE_GRID=$(ir_grid_$(LEVEL)) \
		IR_IMAGE_RESOLUTION=$(ir_resolution_$(LEVEL)) \
		openroad -no_init -no_splash -exit -threads $(POWER_THREADS) flow/power/ir.tcl > $@.new 2>&1 \
		|| (tail -20 $@.new; false)
	mv $@.new $@

# IR_IMAGES, where given, also receives the M1 map of each supply net,
# named by level and net.
IR_IMAGES ?=

ir: $(ir_build)/ir.log flow/power/ir_table.py
	python3 flow/power/ir_table.py --level $(LEVEL) --folder $(ir_build) --limits signoff/$(LEVEL).limits.toml \
		--volts $(power_volts) --scale $(IR_POWER_SCALE) --layout $(ir_build)/layout.odb.layout \
		--activity-layout $(power_build)/workload/reports/$(LEVEL).layout --sources '$(ir_fed_$(LEVEL))' \
		$(if $(ir_macro_power_$(LEVEL)),--macro-power $(ir_macro_power_$(LEVEL))) --out $(ir_build)/ir.rst
	$(if $(IR_IMAGES),mkdir -p $(IR_IMAGES) && for net in VDD VSS; do \
		cp $(ir_build)/$$net.M1.png $(IR_IMAGES)/$(LEVEL)_ir_$$(echo $$net | tr A-Z a-z).png || exit 1; done)

# The drops of the two levels add, and their sum is held to the whole limit.
ir_levels := rgd_top rgd_tile

.PHONY: ir-total
ir-total: $(foreach level,$(ir_levels),$(power_build)/ir/$(level)/ir.log) flow/power/ir_table.py
	python3 flow/power/ir_table.py --sum $(foreach level,$(ir_levels),$(level)=$(power_build)/ir/$(level)) \
		--volts $(power_volts) --scale $(IR_POWER_SCALE) --sum-limit $(IR_SUM_LIMIT) --out $(power_build)/ir/total.rst
