.PHONY: eco-flat eco-clock-tree eco-model-compare eco-power eco-ir eco-ir-total eco-scan-sim eco-scan-reset \
	eco-scan-reset-fault eco-xcheck-routed eco-xcheck-routed-fault eco-endpoint-slack

# The checks read the ECO's results through absolute paths, which no rule of
# its level matches, so that none of them starts the ECO again.
eco_final := $(abspath $(eco_results))/6_final

# level settings, as the top's
scan_models_rgd_top_eco2 = $(scan_models_rgd_top)
scan_defines_rgd_top_eco2 = $(scan_defines_rgd_top)
scan_through_rgd_top_eco2 = $(scan_through_rgd_top)
scan_reset_resets_rgd_top_eco2 = $(scan_reset_resets_rgd_top)
scan_reset_defines_rgd_top_eco2 = $(scan_reset_defines_rgd_top)
scan_reset_tiles_rgd_top_eco2 = $(scan_reset_tiles_rgd_top)
scan_reset_routed_models_rgd_top_eco2 = $(scan_reset_routed_models_rgd_top)
scan_reset_synth_models_rgd_top_eco2 = $(scan_reset_synth_models_rgd_top)
fault_reset_rgd_top_eco2 = $(fault_reset_rgd_top)
fault_register_rgd_top_eco2 = $(fault_register_rgd_top)
xcheck_fault_reset_rgd_top_eco2 = $(xcheck_fault_reset_rgd_top)
xcheck_fault_register_rgd_top_eco2 = $(xcheck_fault_register_rgd_top)
xcheck_bench_rgd_top_eco2 = $(eco_source)/tests/reset_xcheck_tb.sv
xcheck_models_rgd_top_eco2 = $(xcheck_models_rgd_top)
xcheck_routed_models_rgd_top_eco2 = $(xcheck_routed_models_rgd_top)

# The ECO adds no flop, so release 1.3's chains hold for it.
$(eco_results)/scan_chains.txt: build/rgd_top/results/scan_chains.txt
	mkdir -p $(eco_results)
	cp $< $@

# flat timing, the clock tree and the tile's timing model against flat
# timing, on the ECO's top
eco_flat := FLAT_TOP_DATABASE=$(eco_final).odb FLAT_TOP_NETLIST=$(eco_final).v FLAT_TOP_SPEF=$(eco_final).spef \
	FLAT_BUILD=$(eco_build)/flat

eco-flat:
	$(MAKE) --no-print-directory flat $(eco_flat)

eco-clock-tree:
	$(MAKE) --no-print-directory clock-tree-report $(eco_flat)

eco-model-compare:
	$(MAKE) --no-print-directory model-compare $(eco_flat)

# power and IR drop, on the patched bench and cases
eco_power := power_build=$(eco_build)/power POWER_TOP_RESULTS=$(eco_results) \
	POWER_BENCH=$(eco_source)/tb/rgd_tb.sv POWER_TESTS=$(eco_source)/tests

eco-power:
	$(MAKE) --no-print-directory power $(eco_power)

eco-ir:
	$(MAKE) --no-print-directory LEVEL=rgd_top ir $(eco_power)

eco-ir-total: eco-ir
	$(MAKE) --no-print-directory LEVEL=rgd_tile ir $(eco_power)
	$(MAKE) --no-print-directory ir-total $(eco_power)

# scan shift, and scan load followed by each reset
eco-scan-sim: $(eco_results)/scan_chains.txt
	$(MAKE) --no-print-directory LEVEL=$(eco_level) scan-sim SCAN_DEF=$(eco_final).def

eco-scan-reset: $(eco_results)/scan_chains.txt
	$(MAKE) --no-print-directory LEVEL=$(eco_level) scan-reset

eco-scan-reset-fault: $(eco_results)/scan_chains.txt
	$(MAKE) --no-print-directory LEVEL=$(eco_level) scan-reset-fault

# the four-state reset check on the routed netlist, with the patched bench,
# and on a routed copy with one reset removed
eco-xcheck-routed:
	$(MAKE) --no-print-directory LEVEL=$(eco_level) xcheck-routed

eco-xcheck-routed-fault:
	$(MAKE) --no-print-directory LEVEL=$(eco_level) xcheck-routed-fault

eco-endpoint-slack:
	$(MAKE) --no-print-directory LEVEL=$(eco_level) endpoint-slack

# the worst setup path at SS and hold path at FF into each flop whose D pin
# the ECO moves, in every mode, on release 1.3's top and on the ECO's
eco-paths:
	$(MAKE) --no-print-directory LEVEL=$(eco_level) eco-path-reports

# picture of the ECO's window, with the wiring of the changed nets alone
eco-image:
	$(MAKE) --no-print-directory LEVEL=$(eco_level) $(eco_build)/eco_window.png

ifeq ($(LEVEL),$(eco_level))
$(eco_build)/eco_window.png: $(results)/6_final.def $(eco_work)/routes.txt eco/eco_image.tcl
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.05 IMAGE_ROUTES=$(eco_work)/routes.txt \
		IMAGE_LEFS='$(strip $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS))' \
		openroad -no_init -exit eco/eco_image.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
endif
