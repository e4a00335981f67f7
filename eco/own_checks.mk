.PHONY: eco-check eco-flat eco-clock-tree eco-power eco-ir eco-ir-total eco-scan-sim eco-scan-reset \
	eco-scan-reset-fault eco-xcheck

# The checks read the ECO's results through absolute paths, which no rule of
# its level matches, so that none of them starts the ECO again.
eco_final := $(abspath $(eco_results))/6_final

# level settings, as the top's
scan_models_rgd_top_eco1 = $(scan_models_rgd_top)
scan_defines_rgd_top_eco1 = $(scan_defines_rgd_top)
scan_through_rgd_top_eco1 = $(scan_through_rgd_top)
scan_reset_resets_rgd_top_eco1 = $(scan_reset_resets_rgd_top)
scan_reset_defines_rgd_top_eco1 = $(scan_reset_defines_rgd_top)
scan_reset_tiles_rgd_top_eco1 = $(scan_reset_tiles_rgd_top)
scan_reset_routed_models_rgd_top_eco1 = $(scan_reset_routed_models_rgd_top)
scan_reset_synth_models_rgd_top_eco1 = $(scan_reset_synth_models_rgd_top)
fault_reset_rgd_top_eco1 = $(fault_reset_rgd_top)
fault_register_rgd_top_eco1 = $(fault_register_rgd_top)
xcheck_bench_rgd_top_eco1 = $(eco_source)/tests/reset_xcheck_tb.sv
xcheck_models_rgd_top_eco1 = $(xcheck_models_rgd_top)

# The ECO adds no flop, so the released chains hold for it.
$(eco_results)/scan_chains.txt: build/rgd_top/results/scan_chains.txt
	cp $< $@

# layout check against the released floorplan
eco-check:
	mkdir -p $(eco_build)/check
	$(MAKE) --no-print-directory LEVEL=rgd_top build/rgd_top/results/2_floorplan.def
	$(MAKE) --no-print-directory LEVEL=$(eco_level) check CHECK_TARGETS=flow/checks/rgd_top.toml \
		CHECK_FLOORPLAN=$(abspath build/rgd_top/results/2_floorplan.def) CHECK_PLACED=$(eco_final).def \
		> $(eco_build)/check/check.log 2>&1; status=$$?; cat $(eco_build)/check/check.log; exit $$status

# flat timing and clock tree
eco_flat := FLAT_TOP_DATABASE=$(eco_final).odb FLAT_TOP_NETLIST=$(eco_final).v FLAT_TOP_SPEF=$(eco_final).spef \
	FLAT_BUILD=$(eco_build)/flat

eco-flat:
	$(MAKE) --no-print-directory flat $(eco_flat)

eco-clock-tree:
	$(MAKE) --no-print-directory clock-tree-report $(eco_flat)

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

# reset check on the patched synthesis and RTL
# The routed netlist is left out: its scan_out pins are the tails of the
# stitched chains, whose flops no reset reaches, so they stay unknown in
# functional mode. The scan load check covers the routed netlist.
eco-xcheck:
	$(MAKE) --no-print-directory $(cell_models)
	$(call simulate_netlist,$(eco_build)/sim/xcheck,reset_xcheck_tb,$(cell_models) $(eco_build)/synthesis/$(eco_level).v \
		$(xcheck_models_rgd_top) $(xcheck_bench_rgd_top_eco1),,,XCHECK)
	$(call simulate,$(eco_build)/sim/xcheck_rtl,reset_xcheck_tb,$(patsubst rtl/%,$(eco_source)/rtl/%,$(rtl_files)) \
		$(rtl_cell_models) $(ram_models) $(xcheck_bench_rgd_top_eco1),,,XCHECK)
