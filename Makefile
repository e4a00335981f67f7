LEVEL ?= rgd_tile
NUM_CORES ?= 8

config := flow/$(LEVEL)/config.mk
build := build/$(LEVEL)
results := $(build)/results
logs := $(build)/logs
reports := $(build)/reports
objects := $(build)/objects
synthesis := $(build)/synthesis
netlist := $(synthesis)/$(LEVEL).v

# The CI target runs every level in sub-makes of its own, so it reads no
# level's settings here: they are exported and would reach those sub-makes.
# The same holds for release 1.2's build.
ifneq ($(filter-out ci test help signoff release-1.2-starts port-places port-places-check release-record \
	release-check,$(or $(MAKECMDGOALS),help)),)
include $(config)
endif
include tools/tools.mk

constraints := $(wildcard $(dir $(SDC_FILE))*.sdc)
level_scripts := $(wildcard flow/$(LEVEL)/*.tcl flow/common/*.tcl)
macro_views := $(wildcard $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS))

# A stage reruns when the content of its inputs changes, not their dates, so
# that a fresh checkout beside an old build folder redoes only what changed.
stamps := $(build)/stamps
synth_inputs := $(VERILOG_FILES) $(constraints) $(config) $(macro_views) tools/synth.tcl tools/tools.mk
floorplan_inputs := $(config) $(level_scripts) $(macro_views) $(LAYER_PARASITICS_FILE)
place_inputs := $(config) $(level_scripts) $(LAYER_PARASITICS_FILE)
later_inputs := $(config) $(level_scripts) $(LAYER_PARASITICS_FILE) $(layout_hooks)

define content_stamp
$(stamps)/$(1): FORCE
	@mkdir -p $(stamps)
	@cat $(sort $(2)) /dev/null | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(synth_inputs)))
$(eval $(call content_stamp,floorplan,$(floorplan_inputs)))
$(eval $(call content_stamp,place,$(place_inputs)))
$(eval $(call content_stamp,later,$(later_inputs)))

.PHONY: FORCE
FORCE:

.PHONY: help synth floorplan place cts route finish check check-scan-fault early views image routed-image clean

help:
	@echo "make synth     LEVEL=name   netlist and first database"
	@echo "make floorplan LEVEL=name   die, pins, scan flops, power grid"
	@echo "make place     LEVEL=name   scan chains, global and detailed placement"
	@echo "make cts       LEVEL=name   clock tree"
	@echo "make route     LEVEL=name   global and detailed routing"
	@echo "make finish    LEVEL=name   fill, parasitics, final reports, GDS"
	@echo "make check     LEVEL=name   placed design against the floorplan, scan and spare targets"
	@echo "make check-scan-fault LEVEL=name the same check with a flop taken off its chain, which must fail"
	@echo "make endpoint-slack LEVEL=name setup endpoints of the routed level at SS, and those with 20 ps"
	@echo "make early     LEVEL=name   early sign-off on the placed DEF"
	@echo "make views     LEVEL=name   abstract LEF, Liberty and GDS of a partition"
	@echo "make image     LEVEL=name   picture of the placed design"
	@echo "make routed-image LEVEL=name picture of the routed design with its clock nets"
	@echo "make equivalence LEVEL=name routed netlist against the RTL"
	@echo "make clean     LEVEL=name   remove build/name"
	@echo "make ci                     the checks that CI runs"
	@echo "make signoff                every level to GDS, sign-off and own scripts"
	@echo "levels: $(notdir $(patsubst %/config.mk,%,$(wildcard flow/*/config.mk)))"

synth: $(results)/1_synth.odb
floorplan: $(results)/2_floorplan.def
place: $(build)/placed.def
cts: $(results)/4_cts.def
route: $(results)/5_route.def
finish: $(results)/6_final.def $(results)/6_final.gds

$(build) $(results) $(logs) $(synthesis):
	mkdir -p $@

$(netlist): $(stamps)/synth | $(synthesis) $(logs)
	$(synthesize)

$(results)/1_2_yosys.v: $(netlist) | $(results)
	cp -p $< $@

$(results)/1_2_yosys.sdc: $(stamps)/synth | $(results)
	echo "source $(abspath $(SDC_FILE))" > $@

$(results)/1_synth.odb: $(results)/1_2_yosys.v $(results)/1_2_yosys.sdc
	$(layout) do-1_synth

$(results)/2_floorplan.odb: $(results)/1_synth.odb $(stamps)/floorplan
	$(layout) do-floorplan

$(results)/3_place.odb: $(results)/2_floorplan.odb $(stamps)/place
	$(layout) do-place

$(results)/4_cts.odb: $(results)/3_place.odb $(stamps)/later
	$(layout) do-cts

$(results)/5_route.odb: $(results)/4_cts.odb $(stamps)/later
	$(layout) do-route

$(results)/6_final.odb: $(results)/5_route.odb
	$(layout) do-finish

$(results)/6_final.spef $(results)/6_final.v: $(results)/6_final.odb

$(results)/6_final.gds: $(results)/6_final.def
	$(layout) do-gds

$(results)/%.def: $(results)/%.odb
	$(write_def)

$(build)/placed.def: $(results)/3_place.def
	cp $< $@

CHECK_TARGETS ?= flow/checks/$(LEVEL).toml
CHECK_FLOORPLAN ?= $(results)/2_floorplan.def
CHECK_PLACED ?= $(build)/placed.def

check_lefs = $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)

check: $(CHECK_FLOORPLAN) $(CHECK_PLACED)
	openroad -python -exit -no_splash flow/checks/check_layout.py \
		--targets $(CHECK_TARGETS) \
		--floorplan $(CHECK_FLOORPLAN) --placed $(CHECK_PLACED) \
		--lef $(check_lefs)

# the same check on a copy of the placed design in which one functional flop
# is taken off its chain, which must fail on the chains and name that flop
scan_fault := $(build)/scan_fault

check-scan-fault: $(CHECK_FLOORPLAN) $(CHECK_PLACED) tests/scan_chain_fault.py
	mkdir -p $(scan_fault)
	rm -f $(scan_fault)/placed.def $(scan_fault)/flop.txt
	openroad -python -exit -no_splash tests/scan_chain_fault.py --placed $(CHECK_PLACED) --lef $(check_lefs) \
		--output $(scan_fault)/placed.def --flop-file $(scan_fault)/flop.txt > $(scan_fault)/fault.log 2>&1 \
		|| (tail -20 $(scan_fault)/fault.log; false)
	grep 'taken off its chain' $(scan_fault)/fault.log
	openroad -python -exit -no_splash flow/checks/check_layout.py \
		--targets $(CHECK_TARGETS) \
		--floorplan $(CHECK_FLOORPLAN) --placed $(scan_fault)/placed.def \
		--lef $(check_lefs) > $(scan_fault)/check.log 2>&1; \
		status=$$?; grep '^FAIL scan chains' $(scan_fault)/check.log; test $$status -ne 0
	grep '^FAIL scan chains: .* 1 flops on none' $(scan_fault)/check.log | grep -qF -- "($$(cat $(scan_fault)/flop.txt))"

# partition views, from the routed database and its parasitics once the
# level has been routed, else from the placement
views := $(build)/views
VIEW_SOURCE ?= $(if $(wildcard $(results)/6_final.odb),6_final,3_place)
VIEW_SPEF ?= $(if $(filter 6_final,$(VIEW_SOURCE)),$(results)/6_final.spef)
view_files := $(views)/$(LEVEL).lef \
	$(if $(filter 6_final,$(VIEW_SOURCE)),$(addprefix $(views)/$(LEVEL).,gds v spef))
view_modes_rgd_top := func shift mbist
view_files += $(if $(filter 6_final,$(VIEW_SOURCE)),$(foreach mode,$(view_modes_$(LEVEL)),$(views)/$(LEVEL)_$(mode).sdc))

views: $(view_files)

$(views)/$(LEVEL).lef: $(results)/$(VIEW_SOURCE).odb $(VIEW_SPEF) constraints/$(LEVEL)/views.sdc flow/common/write_views.tcl tools/tools.mk
	$(write_views)

$(views)/$(LEVEL).gds: $(results)/6_final.gds
	mkdir -p $(views)
	cp $< $@

$(views)/$(LEVEL).v $(views)/$(LEVEL).spef: $(views)/$(LEVEL).%: $(results)/6_final.% $(results)/6_final.odb
	mkdir -p $(views)
	cp $< $@

# each sign-off mode's constraints with the port delays of the routed tree,
# at the slow corner
$(views)/$(LEVEL)_%.sdc: constraints/$(LEVEL)/%.sdc $(results)/6_final.v $(results)/6_final.spef flow/views/mode_sdc.tcl
	mkdir -p $(views)
	env MODE_LIBS='$(call flow_value,SLOW_LIB_FILES)' MODE_NETLIST=$(results)/6_final.v MODE_TOP=$(LEVEL) \
		MODE_SPEF=$(results)/6_final.spef MODE_SDC=$< MODE_SDC_OUT=$@ \
		sta -no_init -no_splash -exit flow/views/mode_sdc.tcl > $@.log 2>&1 || (tail -20 $@.log; false)

IMAGE_RESOLUTION ?= 0.3

image: $(build)/placed.png
routed-image: $(build)/routed.png

# The routed picture shows the clock nets over the cells and macros.
define layout_image
env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_CLOCK_NETS=$(2) \
	IMAGE_LEFS='$(strip $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS))' \
	openroad -no_init -exit flow/common/layout_image.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
endef

$(build)/placed.png: $(build)/placed.def flow/common/layout_image.tcl
	$(call layout_image,$<,0)

$(build)/routed.png: $(results)/6_final.def flow/common/layout_image.tcl
	$(call layout_image,$<,1)

early: $(build)/placed.def
	signoff run signoff/$(LEVEL).toml --early $<

clean:
	rm -rf $(build)

# the test command: what CI runs on a clean checkout
.PHONY: test ci
test: ci

ci:
	python3 flow/ci_steps.py

# every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own scripts
.PHONY: signoff
signoff:
	python3 flow/ci_steps.py --signoff

# reset and scan simulations, on the simulation macros that tools/tools.mk
# includes

.PHONY: xcheck scan-sim

sim := $(build)/sim
rtl_files := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv))
ram_models := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
rtl_cell_models := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/DLLx1_ASAP7_75t_R.sv
kit_models := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
cell_models := $(foreach vt,R L SL,build/sim/cells/asap7_$(vt).v)

# The kit has models of its regular threshold cells only. The low and
# super-low threshold cells behave the same and run on renamed copies.
build/sim/cells/asap7_%.v: $(kit_models)
	mkdir -p $(dir $@)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# reset check on the top's RTL, or with LEVEL given, on that level's netlist
xcheck_bench_rgd_top := tests/reset_xcheck_tb.sv
xcheck_bench_rgd_tile := tests/tile_reset_xcheck_tb.sv
xcheck_models_rgd_top := build/rgd_tile/synthesis/rgd_tile.v $(ram_models)
xcheck_bench := $(xcheck_bench_$(LEVEL))

ifeq ($(origin LEVEL),command line)
xcheck: $(cell_models) $(xcheck_models_$(LEVEL)) $(netlist) $(xcheck_bench)
	$(if $(xcheck_bench),,$(error no reset check bench for $(LEVEL)))
	$(call simulate_netlist,$(sim)/xcheck,$(basename $(notdir $(xcheck_bench))),$^,,,XCHECK)
else
xcheck: $(rtl_files) $(rtl_cell_models) $(ram_models) $(xcheck_bench_rgd_top)
	$(call simulate,build/sim/xcheck_rtl,reset_xcheck_tb,$^,,,XCHECK)
endif

# scan shift through every chain of a placed or routed level
SCAN_DEF ?= $(build)/placed.def
scan_netlist := $(sim)/$(notdir $(basename $(SCAN_DEF))).v
scan_models_rgd_top := build/rgd_tile/results/6_final.v $(ram_models)
scan_defines_rgd_top := SCAN_PCLK

$(scan_netlist): $(SCAN_DEF) tests/def_netlist.tcl
	mkdir -p $(sim)
	env NETLIST_LEFS='$(strip $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS))' \
		NETLIST_DEF=$(abspath $<) NETLIST_FILE=$(abspath $@) \
		openroad -no_init -no_splash -exit tests/def_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; false)

# At the top every chain also runs through all eight chains of one tile,
# and the lockup latches add no shift cycle.
scan_through_rgd_top = $$(wc -l < $(abspath build/rgd_tile/results/scan_chains.txt))

scan-sim: $(cell_models) $(scan_models_$(LEVEL)) $(scan_netlist) tests/scan_shift_tb.sv $(results)/scan_chains.txt
	$(call simulate_netlist,$(sim)/scan,scan_shift_tb,$(filter-out %.txt,$^),SCAN_DUT=$(DESIGN_NAME) $(scan_defines_$(LEVEL)),\
		$$(awk -v through=$(or $(scan_through_$(LEVEL)),0) '$$2 !~ /^scan_lockup/ {count[$$1]++} END {for (chain in count) printf "+chain%d_length=%d ", chain, count[chain] + through}' $(abspath $(results)/scan_chains.txt)),SCAN)

.PHONY: gate-check xcheck-fault scan-reset scan-reset-fault cube-edge

# the tile's CUBE_EDGE defaults against the top's, and the same check on a
# tile copy with another default, which must fail
cube-edge: tests/cube_edge_check.py rtl/top/rgd_top.sv rtl/tile/rgd_tile.sv flow/rgd_tile/config.mk
	python3 tests/cube_edge_check.py
	mkdir -p $(sim)/cube_edge
	sed 's/^  parameter int CUBE_EDGE = [0-9]*/  parameter int CUBE_EDGE = 6/' rtl/tile/rgd_tile.sv > $(sim)/cube_edge/rgd_tile.sv
	! python3 tests/cube_edge_check.py --tile $(sim)/cube_edge/rgd_tile.sv

# root gate assertions of the tile, on its RTL, on two copies that take a
# load beat or lose a face message behind the closed gate, and with a face
# message consumed there by force
gate := build/sim/gate
gate_rtl := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv))
gate_sources = $(patsubst rtl/%,$(gate)/$(1)/%,$(gate_rtl)) tb/models/ICGx1_ASAP7_75t_R.sv tests/tile_gate_tb.sv

gate-check: $(gate_rtl) tb/models/ICGx1_ASAP7_75t_R.sv tests/tile_gate_tb.sv
	$(call simulate,$(gate)/rtl,tile_gate_tb,$(gate_rtl) tb/models/ICGx1_ASAP7_75t_R.sv tests/tile_gate_tb.sv,,,GATE)
	rm -rf $(gate)/ready $(gate)/face
	cp -r rtl $(gate)/ready
	cp -r rtl $(gate)/face
	sed -i -e "s/^  assign wanted = .*/  assign wanted = 1'b1;/" -e "s/^  assign busy = ld_ready || /  assign busy = /" \
		$(gate)/ready/tile/rgd_tile_load.sv
	sed -i "/u_face_west_in (/,/);/s/clk_always/clk_gated/" $(gate)/face/tile/rgd_tile.sv
	$(call simulate_fails,$(gate)/ready_run,tile_gate_tb,$(call gate_sources,ready),,,load beat accepted while the root gate is closed)
	$(call simulate_fails,$(gate)/face_run,tile_gate_tb,$(call gate_sources,face),,,lost while the root gate is closed)
	$(call simulate_fails,$(gate)/consume_run,tile_gate_tb,$(gate_rtl) tb/models/ICGx1_ASAP7_75t_R.sv tests/tile_gate_tb.sv,,\
		+consume_closed,face message consumed while the root gate is closed)

# closing of the stage and tile root gates after each core reset and after
# the last correction beat, with the whole bench on the top's RTL, and on four
# copies: the stage gates or the tile root gates never close after a reset,
# the stage gates open again by themselves, or the output gate stays open
# after the last correction beat
.PHONY: stage-gate-check

stage_gate := build/sim/stage_gate
stage_gate_cases := idle reset_core single
stage_gate_benches := $(rtl_cell_models) $(ram_models) tb/rgd_tb.sv tests/stage_gate_tb.sv
stage_gate_sources = $(patsubst rtl/%,$(stage_gate)/$(1)/%,$(rtl_files)) $(stage_gate_benches)
stage_gate_hold_fails := ^STAGE GATE FAIL: stage gate [a-z]* still open [0-9]* cycles after rst_n rose
stage_gate_busy_fails := ^STAGE GATE FAIL: tile [0-7] root gate still open [0-9]* cycles after rst_n rose
stage_gate_wrap_fails := ^STAGE GATE FAIL: stage gate [a-z]* opened [0-9]* cycles after rst_n rose with no syndrome beat
stage_gate_drain_fails := ^STAGE GATE FAIL: stage gate output still open [0-9]* cycles after the last correction beat

# the bench reads its case below the folder it runs in
define stage_gate_folder
mkdir -p $(stage_gate)/$(1)/tests
ln -sfn $(abspath tests/cases) $(stage_gate)/$(1)/tests/cases
endef

define stage_gate_case
$(call stage_gate_folder,$(1))
$(call simulate,$(stage_gate)/$(1),stage_gate_tb,$(rtl_files) $(stage_gate_benches),,+test=$(1),STAGE GATE)

endef

stage-gate-check: $(rtl_files) $(stage_gate_benches) $(patsubst %,tests/cases/%.txt,$(stage_gate_cases))
	$(foreach case,$(stage_gate_cases),$(call stage_gate_case,$(case)))
	rm -rf $(stage_gate)/hold $(stage_gate)/busy $(stage_gate)/wrap $(stage_gate)/drain
	cp -r rtl $(stage_gate)/hold
	cp -r rtl $(stage_gate)/busy
	cp -r rtl $(stage_gate)/wrap
	cp -r rtl $(stage_gate)/drain
	sed -i "s/gate_hold <= gate_hold - 3'd1;/gate_hold <= {gate_hold[2:1], 1'b0} - 3'd1;/" $(stage_gate)/hold/top/clk_rst.sv
	sed -i "s/^  assign busy = .*/  assign busy = 1'b1;/" $(stage_gate)/busy/tile/rgd_tile_load.sv
	sed -i "s/^    else if (gate_hold != 3'd0) begin/    else begin/" $(stage_gate)/wrap/top/clk_rst.sv
	sed -i "s/^  assign clock_enable = !empty || beat_valid || frame_sent;/  assign clock_enable = !empty || beat_valid || frame_sent || corr_last;/" \
		$(stage_gate)/drain/top/corr_out.sv
	grep -q "gate_hold <= {gate_hold\[2:1\], 1'b0} - 3'd1;" $(stage_gate)/hold/top/clk_rst.sv
	grep -q "^  assign busy = 1'b1;" $(stage_gate)/busy/tile/rgd_tile_load.sv
	grep -q "^    else begin" $(stage_gate)/wrap/top/clk_rst.sv
	grep -q "frame_sent || corr_last;" $(stage_gate)/drain/top/corr_out.sv
	$(call stage_gate_folder,hold_run)
	$(call simulate_fails,$(stage_gate)/hold_run,stage_gate_tb,$(call stage_gate_sources,hold),,+test=idle,$(stage_gate_hold_fails))
	$(call stage_gate_folder,busy_run)
	$(call simulate_fails,$(stage_gate)/busy_run,stage_gate_tb,$(call stage_gate_sources,busy),,+test=idle,$(stage_gate_busy_fails))
	$(call stage_gate_folder,wrap_run)
	$(call simulate_fails,$(stage_gate)/wrap_run,stage_gate_tb,$(call stage_gate_sources,wrap),,+test=idle,$(stage_gate_wrap_fails))
	$(call stage_gate_folder,drain_run)
	$(call simulate_fails,$(stage_gate)/drain_run,stage_gate_tb,$(call stage_gate_sources,drain),,+test=single,$(stage_gate_drain_fails))

# The register bank alone, with a request held high across the release of
# its reset, and the same on a copy whose request synchronizer is reset with
# the bank, which must fail.
.PHONY: reg-bank-check

reg_bank := build/sim/reg_bank
reg_bank_sources = rtl/common/rgd_sync.sv $(1) tb/reg_bank_tb.sv
reg_bank_fails := ^BANK FAIL request up [0-9]* cycles before the reset release, held [0-9]* cycles after, cycle [0-9]*: request held across the reset release was acknowledged

reg-bank-check: rtl/common/rgd_sync.sv rtl/top/reg_bank.sv tb/reg_bank_tb.sv
	$(call simulate,$(reg_bank)/rtl,reg_bank_tb,$(call reg_bank_sources,rtl/top/reg_bank.sv),,,BANK)
	rm -rf $(reg_bank)/reset
	mkdir -p $(reg_bank)/reset
	sed "/^  rgd_sync u_request_sync (/,/);/s/^    .rst (1'b0),/    .rst (rst),/" rtl/top/reg_bank.sv > $(reg_bank)/reset/reg_bank.sv
	! cmp -s rtl/top/reg_bank.sv $(reg_bank)/reset/reg_bank.sv
	$(call simulate_fails,$(reg_bank)/reset/run,reg_bank_tb,$(call reg_bank_sources,$(reg_bank)/reset/reg_bank.sv),,,$(reg_bank_fails))

# The reset check must fail on a copy of the level's netlist in which one
# register no longer resets.
fault_reset_rgd_tile := u_control.rst
fault_register_rgd_tile := u_control.done
fault_reset_rgd_top := u_clk_rst.reset_load
fault_register_rgd_top := u_loader.busy
remove_reset = python3 tests/remove_reset.py --reset $(fault_reset_$(LEVEL)) --register $(fault_register_$(LEVEL))

# At the top the four-state check takes the reset from syn_ready's register.
# The loader's busy flag, left unknown, reaches only the SRAM read requests,
# which no output that the check watches shows.
xcheck_fault_reset_rgd_top := u_clk_rst.reset_input
xcheck_fault_register_rgd_top := u_syn_in.syn_ready
xcheck_remove_reset = python3 tests/remove_reset.py --reset $(or $(xcheck_fault_reset_$(LEVEL)),$(fault_reset_$(LEVEL))) \
	--register $(or $(xcheck_fault_register_$(LEVEL)),$(fault_register_$(LEVEL)))
xcheck_fails := ^XCHECK FAIL: [0-9]* unknown or wrong control outputs

xcheck-fault: $(cell_models) $(xcheck_models_$(LEVEL)) $(xcheck_bench) tests/remove_reset.py
	$(if $(and $(xcheck_bench),$(fault_register_$(LEVEL))),,$(error no reset check fault for $(LEVEL)))
	test -f $(netlist)
	mkdir -p $(sim)/xcheck_fault
	$(xcheck_remove_reset) --netlist $(netlist) --output $(sim)/xcheck_fault/$(LEVEL).v
	$(call simulate_fails,$(sim)/xcheck_fault/run,$(basename $(notdir $(xcheck_bench))),\
		$(cell_models) $(xcheck_models_$(LEVEL)) $(sim)/xcheck_fault/$(LEVEL).v $(xcheck_bench),,,$(xcheck_fails),-nospecify)

# The same check on a routed level, read where it stands, and on a routed
# copy with one reset removed. The routed scan outputs carry the stitched
# chains in functional mode, so the benches leave them out there.
.PHONY: xcheck-routed xcheck-routed-fault

routed_netlist := $(results)/6_final.v
xcheck_routed_models_rgd_top := build/rgd_tile/results/6_final.v $(ram_models)
xcheck_routed_sources = $(cell_models) $(xcheck_routed_models_$(LEVEL)) $(1) $(xcheck_bench)

define xcheck_routed_prepare
$(if $(xcheck_bench),,$(error no reset check bench for $(LEVEL)))
$(foreach file,$(routed_netlist) $(xcheck_routed_models_$(LEVEL)),test -f $(file) || (echo "$(file) is missing"; false)
)
endef

xcheck-routed: $(cell_models) $(xcheck_bench)
	$(xcheck_routed_prepare)
	$(call simulate_netlist,$(sim)/xcheck_routed,$(basename $(notdir $(xcheck_bench))),\
		$(call xcheck_routed_sources,$(routed_netlist)),SCAN_STITCHED,,XCHECK)

xcheck-routed-fault: $(cell_models) $(xcheck_bench) tests/remove_reset.py
	$(if $(fault_register_$(LEVEL)),,$(error no reset check fault for $(LEVEL)))
	$(xcheck_routed_prepare)
	mkdir -p $(sim)/xcheck_routed_fault
	$(xcheck_remove_reset) --netlist $(routed_netlist) --output $(sim)/xcheck_routed_fault/$(LEVEL).v
	$(call simulate_fails,$(sim)/xcheck_routed_fault/run,$(basename $(notdir $(xcheck_bench))),\
		$(call xcheck_routed_sources,$(sim)/xcheck_routed_fault/$(LEVEL).v),SCAN_STITCHED,,$(xcheck_fails),-nospecify)

# Scan load followed by each reset alone, on a routed level. The flops that a
# reset takes to a known value in the synthesized netlist, started unknown,
# must hold the same value in the routed netlist after random, all-ones and
# all-zeros loads, and no control output may be unknown afterwards. The
# chains invert at every flop, so all-ones and all-zeros give each flop both
# values.
SCAN_RESET_DEF ?= $(results)/6_final.def
scan_reset := $(sim)/scan_reset
scan_reset_netlist := $(scan_reset)/$(LEVEL).v
scan_reset_loads := random ones zeros
scan_reset_resets_rgd_tile := core
scan_reset_resets_rgd_top := core apb
scan_reset_defines_rgd_tile := SCAN_DUT=rgd_tile
scan_reset_defines_rgd_top := SCAN_DUT=rgd_top SCAN_PCLK
scan_reset_tiles_rgd_top := --macro-chains build/rgd_tile/results/scan_chains.txt \
	--macro-instances $(addprefix u_tile_,0 1 2 3 4 5 6 7)
scan_reset_routed_models_rgd_top := build/rgd_tile/results/6_final.v $(ram_models)
scan_reset_synth_models_rgd_top := build/rgd_tile/synthesis/rgd_tile.v $(ram_models)
scan_reset_options := -nospecify -I $(abspath $(scan_reset))
scan_reset_shifts = +load_shifts=$$(awk -v through=$(or $(scan_through_$(LEVEL)),0) \
	'$$2 !~ /^scan_lockup/ {count[$$1]++} END {for (chain in count) if (count[chain] > most) most = count[chain]; print most + through}' \
	$(abspath $(results)/scan_chains.txt))

define scan_reset_reference
$(call simulate,$(scan_reset)/reference_$(1),scan_reset_tb,$(cell_models) $(netlist) $(scan_reset_synth_models_$(LEVEL)) tests/scan_reset_tb.sv,\
	$(scan_reset_defines_$(LEVEL)),+reset=$(1) +write_reference=$(abspath $(scan_reset))/reference_$(1).txt,SCAN RESET,$(scan_reset_options))

endef

define scan_reset_load
$(call simulate,$(scan_reset)/$(1)_$(2),scan_reset_tb,$(cell_models) $(3) $(scan_reset_routed_models_$(LEVEL)) tests/scan_reset_tb.sv,\
	$(scan_reset_defines_$(LEVEL)),+reset=$(1) +load=$(2) $(scan_reset_shifts) \
	+reference=$(abspath $(scan_reset))/reference_$(1).txt +names=$(abspath $(scan_reset))/flops.txt,SCAN RESET,$(scan_reset_options))

endef

# Build products are read where they stand and are not remade here.
define scan_reset_prepare
$(if $(scan_reset_resets_$(LEVEL)),,$(error no scan reset check for $(LEVEL)))
test -f $(SCAN_RESET_DEF) && test -f $(netlist) && test -f $(results)/scan_chains.txt
mkdir -p $(scan_reset)
[ $(scan_reset_netlist) -nt $(SCAN_RESET_DEF) ] || env NETLIST_LEFS='$(strip $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS))' \
	NETLIST_DEF=$(abspath $(SCAN_RESET_DEF)) NETLIST_FILE=$(abspath $(scan_reset_netlist)) \
	openroad -no_init -no_splash -exit tests/def_netlist.tcl > $(scan_reset_netlist).log 2>&1 || (tail -20 $(scan_reset_netlist).log; false)
python3 tests/scan_reset_flops.py --chains $(results)/scan_chains.txt $(scan_reset_tiles_$(LEVEL)) \
	--include $(scan_reset)/scan_reset_flops.svh --names $(scan_reset)/flops.txt
$(foreach reset,$(scan_reset_resets_$(LEVEL)),$(call scan_reset_reference,$(reset)))
endef

scan-reset: $(cell_models) tests/scan_reset_tb.sv tests/scan_reset_flops.py
	$(scan_reset_prepare)
	$(foreach reset,$(scan_reset_resets_$(LEVEL)),$(foreach load,$(scan_reset_loads),$(call scan_reset_load,$(reset),$(load),$(scan_reset_netlist))))

define scan_reset_fault_load
$(call simulate_logged,$(scan_reset)/fault_$(1),scan_reset_tb,$(cell_models) $(scan_reset)/fault.v $(scan_reset_routed_models_$(LEVEL)) tests/scan_reset_tb.sv,\
	$(scan_reset_defines_$(LEVEL)),+reset=core +load=$(1) $(scan_reset_shifts) \
	+reference=$(abspath $(scan_reset))/reference_core.txt +names=$(abspath $(scan_reset))/flops.txt,$(scan_reset_options))

endef

# the same check on a routed copy in which one register no longer resets,
# which one of the two complementary loads must show
scan-reset-fault: $(cell_models) tests/scan_reset_tb.sv tests/scan_reset_flops.py tests/remove_reset.py
	$(scan_reset_prepare)
	$(remove_reset) --netlist $(scan_reset_netlist) --output $(scan_reset)/fault.v
	$(foreach load,ones zeros,$(call scan_reset_fault_load,$(load)))
	cat $(scan_reset)/fault_ones/status $(scan_reset)/fault_zeros/status | grep -qv '^0$$'
	grep -h '^[0-9.]* ns: $(fault_register_$(LEVEL)): QN is' $(scan_reset)/fault_*/run.log

include flow/flat/flat.mk
include flow/power/power.mk

# release 1.2's pin-placed starts, and the base checksums of the release
# A later metal-only ECO level lists release-base as an order-only
# prerequisite of its first step, so that its build stops when the rebuilt
# base differs from the released one, without rebuilding when it matches.
include flow/release/release.mk

# the five worst setup endpoints of the top's last sign-off run at SS in
# func mode, with where each path starts and ends on the floorplan
.PHONY: worst-paths
worst-paths:
	python3 flow/reports/worst_paths.py build/signoff/rgd_top func SS build/rgd_top/results/6_final.def

# setup endpoints of the routed level at SS in func mode, and how many keep
# 20 ps of slack, about one added gate and 10 um of wire for a metal-only ECO
.PHONY: endpoint-slack
SLACK_MARGIN ?= 20
SLACK_THREADS ?= 4
SLACK_SDC ?= $(dir $(SDC_FILE))func.sdc

endpoint-slack:
	test -f $(results)/6_final.v && test -f $(results)/6_final.spef
	env SLACK_LIBS='$(call flow_value,SLOW_LIB_FILES)' SLACK_NETLIST=$(results)/6_final.v SLACK_TOP=$(DESIGN_NAME) \
		SLACK_SPEF=$(results)/6_final.spef SLACK_SDC=$(SLACK_SDC) SLACK_MARGIN=$(SLACK_MARGIN) \
		sta -no_init -no_splash -threads $(SLACK_THREADS) -exit flow/reports/endpoint_slack.tcl \
		> $(build)/endpoint_slack.log 2>&1 || (tail -20 $(build)/endpoint_slack.log; false)
	grep '^endpoints\|^worst slack' $(build)/endpoint_slack.log
