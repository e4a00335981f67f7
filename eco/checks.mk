# layout check of ECO 2 on the spare cells that its script used
# The ECO's DEF is held to release 1.3's floorplan and layout targets, the
# spares that it used to its list, and the rest to release 1.3's rules.
ECO_LAYOUT_CONFIG ?= flow/rgd_top/config.mk
ECO_LAYOUT_TARGETS ?= flow/checks/rgd_top.toml
ECO_LAYOUT_FLOORPLAN ?= build/rgd_top/results/2_floorplan.def
ECO_LAYOUT_DEF ?= build/rgd_top_eco2/results/6_final.def
ECO_SPARES_USED ?= build/rgd_top_eco2/results/spares_used.txt
ECO_STOCK_NEAR ?= u_reg_bank
ECO_STOCK_RADIUS ?= 30
ECO_LAYOUT_FAULT ?= build/rgd_top_eco2/spare_fault

# The check reads the top's settings from its environment. They are given
# from the top's configuration alone, because make exports those of LEVEL,
# and the tile's CUBE_EDGE would add the tile's pin rows to the check.
eco_value = $(strip $(patsubst $(1):%,%,$(shell env MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(ECO_LAYOUT_CONFIG)) print-$(1))))
eco_settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS
eco_check_layout = env -u CUBE_EDGE -u START_UTILIZATION $(foreach setting,$(eco_settings),$(setting)=$(call eco_value,$(setting))) \
	openroad -python -exit -no_splash flow/checks/check_layout.py \
	--targets $(ECO_LAYOUT_TARGETS) --floorplan $(ECO_LAYOUT_FLOORPLAN) \
	--lef $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call eco_value,$(name))) \
	--stock-near $(ECO_STOCK_NEAR) --stock-radius $(ECO_STOCK_RADIUS)

# Build products are read where they stand and are not remade here.
define eco_layout_inputs
$(foreach file,$(ECO_LAYOUT_TARGETS) $(ECO_LAYOUT_FLOORPLAN) $(ECO_LAYOUT_DEF) $(ECO_SPARES_USED),test -f $(file) || (echo "$(file) is missing"; false)
)
endef

.PHONY: eco-layout-check eco-layout-check-fault

# release 1.3's floorplan DEF, which the flow keeps as a database only,
# written by the top's own rule
ifneq ($(LEVEL),rgd_top)
$(ECO_LAYOUT_FLOORPLAN):
	$(MAKE) --no-print-directory LEVEL=rgd_top $@
endif

eco-layout-check: $(ECO_LAYOUT_FLOORPLAN)
	$(eco_layout_inputs)
	$(eco_check_layout) --placed $(ECO_LAYOUT_DEF) --spares-used $(ECO_SPARES_USED)

# The check must fail, naming the spare and its pin, on a copy of the DEF in
# which one used input pin is on another net, and on a copy of the list that
# names another net for that pin.
eco-layout-check-fault: tests/spare_use_fault.py $(ECO_LAYOUT_FLOORPLAN)
	$(eco_layout_inputs)
	mkdir -p $(ECO_LAYOUT_FAULT)
	rm -f $(ECO_LAYOUT_FAULT)/6_final.def $(ECO_LAYOUT_FAULT)/spares_used.txt $(ECO_LAYOUT_FAULT)/spare.txt
	openroad -python -exit -no_splash tests/spare_use_fault.py --def $(ECO_LAYOUT_DEF) --spares-used $(ECO_SPARES_USED) \
		--lef $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call eco_value,$(name))) \
		--output-def $(ECO_LAYOUT_FAULT)/6_final.def --output-list $(ECO_LAYOUT_FAULT)/spares_used.txt \
		--spare-file $(ECO_LAYOUT_FAULT)/spare.txt > $(ECO_LAYOUT_FAULT)/fault.log 2>&1 \
		|| (tail -20 $(ECO_LAYOUT_FAULT)/fault.log; false)
	grep 'moved from\|listed on' $(ECO_LAYOUT_FAULT)/fault.log
	$(eco_check_layout) --placed $(ECO_LAYOUT_FAULT)/6_final.def --spares-used $(ECO_SPARES_USED) \
		> $(ECO_LAYOUT_FAULT)/check_def.log 2>&1; \
		status=$$?; grep '^FAIL spares used by the ECO' $(ECO_LAYOUT_FAULT)/check_def.log; test $$status -ne 0
	grep '^FAIL spares used by the ECO: ' $(ECO_LAYOUT_FAULT)/check_def.log | grep -qF -- "$$(cat $(ECO_LAYOUT_FAULT)/spare.txt) on "
	$(eco_check_layout) --placed $(ECO_LAYOUT_DEF) --spares-used $(ECO_LAYOUT_FAULT)/spares_used.txt \
		> $(ECO_LAYOUT_FAULT)/check_list.log 2>&1; \
		status=$$?; grep '^FAIL spares used by the ECO' $(ECO_LAYOUT_FAULT)/check_list.log; test $$status -ne 0
	grep '^FAIL spares used by the ECO: ' $(ECO_LAYOUT_FAULT)/check_list.log | grep -qF -- "$$(cat $(ECO_LAYOUT_FAULT)/spare.txt) on "
