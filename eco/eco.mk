# ECO 2 (the ACTIVE register) on the routed top of release 1.3
# The patches are applied to a copy of the sources in the build folder, and
# the ECO scripts edit release 1.3's routed top, which make rebuilds from
# this commit and holds to its recorded checksums. The ECO's netlist is
# proved against the patched RTL's synthesis.
eco_level := rgd_top_eco2
eco_levels := $(eco_level)
eco_build := build/$(eco_level)
eco_source := $(eco_build)/src
eco_results := $(eco_build)/results
eco_work := $(eco_build)/eco
ECO_SCRIPTS := eco/eco_2.tcl eco/eco_2_route.tcl eco/eco_2_splice.tcl

# the patched copy, the patched bench and its run on release 1.3's RTL
include eco/bench.mk

.PHONY: eco-base eco-synth eco-route eco-finish eco-views eco-equivalence eco-fault-base eco-fault-query

# release 1.3's layouts, rebuilt and held to their checksums
eco-base:
	$(MAKE) --no-print-directory LEVEL=rgd_tile finish
	$(MAKE) --no-print-directory LEVEL=rgd_tile views
	$(MAKE) --no-print-directory LEVEL=rgd_top finish
	$(MAKE) --no-print-directory release-base

eco-synth: eco-source
	$(MAKE) --no-print-directory LEVEL=$(eco_level) $(eco_build)/synthesis/$(eco_level).v

eco-route: eco-base eco-source
	$(MAKE) --no-print-directory LEVEL=$(eco_level) $(eco_results)/6_1_fill.odb

eco-finish: eco-route
	$(MAKE) --no-print-directory LEVEL=$(eco_level) $(eco_results)/6_final.odb $(eco_results)/6_final.def \
		$(eco_results)/6_final.gds

# The ECO changes nothing at the top's edge, so its abstract must equal
# release 1.3's.
eco-views: eco-finish
	$(MAKE) --no-print-directory LEVEL=rgd_top views
	$(MAKE) --no-print-directory LEVEL=$(eco_level) eco-view-files
	cmp $(eco_build)/views/rgd_top.lef build/rgd_top/views/rgd_top.lef

# the ECO's routed netlist against the patched RTL, with the patched
# synthesis's stages
eco-equivalence: eco-synth eco-finish
	$(MAKE) --no-print-directory LEVEL=$(eco_level) equivalence

# The build must stop on a base that differs from the record: here the
# record holds the checksum of a copy of the top's DEF with one line added.
eco_fault := $(eco_build)/fault

eco-fault-base: eco-base
	rm -rf $(eco_fault)/base
	mkdir -p $(eco_fault)/base
	cp build/rgd_top/results/6_final.def $(eco_fault)/base/6_final.def
	echo "# changed" >> $(eco_fault)/base/6_final.def
	sed "s|^[0-9a-f]*  build/rgd_top/results/6_final.def$$|$$(sha1sum < $(eco_fault)/base/6_final.def | cut -d' ' -f1)  build/rgd_top/results/6_final.def|" \
		$(RELEASE_RECORD) > $(eco_fault)/base/record.sha1
	! cmp -s $(RELEASE_RECORD) $(eco_fault)/base/record.sha1
	! $(MAKE) --no-print-directory LEVEL=$(eco_level) RELEASE_RECORD=$(eco_fault)/base/record.sha1 \
		$(eco_results)/6_1_fill.odb > $(eco_fault)/base/make.log 2>&1
	grep '^build/rgd_top/results/6_final.def: FAILED' $(eco_fault)/base/make.log

# The script must stop when a query finds no register or no spare gate.
eco-fault-query: eco-base
	$(MAKE) --no-print-directory LEVEL=$(eco_level) eco-fault-query-runs

ifeq ($(LEVEL),$(eco_level))
$(stamps)/synth: $(eco_source)/done

# The ECO is redone when the released layout, its scripts or settings change.
eco_inputs := $(ECO_SCRIPTS) eco/wiring.tcl $(ECO_START) $(ECO_SDC) $(config) tools/tools.mk

$(eco_build)/stamps/route: FORCE
	@mkdir -p $(dir $@)
	@cat $(sort $(eco_inputs)) /dev/null | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Release 1.3's base is checked on every pass, since a phony prerequisite
# always runs.
$(results)/6_1_fill.odb: $(eco_build)/stamps/route | release-base $(results) $(logs)
	rm -rf $(eco_work)
	mkdir -p $(eco_work)/reports
	$(call eco_session,eco/eco_2.tcl,$(eco_work),$@,)
	$(call eco_session,eco/eco_2_route.tcl,$(eco_work),$@,)
	$(call eco_session,eco/eco_2_splice.tcl,$(eco_work),$@,)
	cp $(eco_work)/spares_used.txt $(eco_work)/reports/eco_nets.txt $(eco_work)/reports/eco_gates.txt $(results)/
	cp $(ECO_SDC) $(results)/6_1_fill.sdc

$(results)/6_final.odb: $(results)/6_1_fill.odb
	$(layout) do-6_report

.PHONY: eco-fault-query-runs
eco-fault-query-runs:
	rm -rf $(eco_fault)/register $(eco_fault)/spare
	mkdir -p $(eco_fault)/register/reports $(eco_fault)/spare/reports
	! $(call eco_session,eco/eco_2.tcl,$(eco_fault)/register,$(eco_fault)/register/out.odb,ECO_BANK=u_no_bank)
	grep '^ECO FAIL: no register u_no_bank.access_addr\[0\] in the released top' $(eco_fault)/register/eco_2.log
	! $(call eco_session,eco/eco_2.tcl,$(eco_fault)/spare,$(eco_fault)/spare/out.odb,ECO_SPARE_PATTERN='no_spare_*')
	grep '^ECO FAIL: 0 spare gates match no_spare_\*, [0-9]* needed' $(eco_fault)/spare/eco_2.log

# Sessions of the path report. In shift mode the scan enable selects SI, so
# no D pin is timed there.
eco_path_endpoints := u_reg_bank.response_error*/D u_reg_bank.response_rdata?0?*/D
eco_path_modes := func mbist
eco_path_designs := before after
eco_path_results_before := build/rgd_top/results
eco_path_results_after := $(results)
eco_path_files := $(foreach design,$(eco_path_designs),$(foreach mode,$(eco_path_modes),\
	$(foreach check,setup hold,$(eco_build)/paths/$(design)_$(mode)_$(check).txt)))
eco_path_libs_setup = $(call flow_value,SLOW_LIB_FILES)
eco_path_libs_hold = $(call flow_value,FAST_LIB_FILES)

$(eco_build)/paths/%.txt: flow/reports/eco_paths.tcl $(results)/6_final.v FORCE
	mkdir -p $(dir $@)
	$(eval path_fields := $(subst _, ,$*))
	env PATHS_LIBS='$(eco_path_libs_$(word 3,$(path_fields)))' \
		PATHS_NETLIST=$(eco_path_results_$(word 1,$(path_fields)))/6_final.v PATHS_TOP=rgd_top \
		PATHS_SPEF=$(eco_path_results_$(word 1,$(path_fields)))/6_final.spef \
		PATHS_SDC=constraints/rgd_top/$(word 2,$(path_fields)).sdc PATHS_ENDPOINTS='$(eco_path_endpoints)' \
		PATHS_CHECK=$(word 3,$(path_fields)) PATHS_LABEL='$(subst _, ,$*)' \
		sta -no_init -no_splash -threads 2 -exit flow/reports/eco_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	grep '^PATH' $@.log > $@

.PHONY: eco-path-reports
eco-path-reports: $(eco_path_files)
	cat $^ > $(eco_build)/paths/paths.txt
	test $$(wc -l < $(eco_build)/paths/paths.txt) -eq $(words $(eco_path_files) $(eco_path_files))
	cat $(eco_build)/paths/paths.txt

# views under the top's own names
eco_views := $(build)/views

.PHONY: eco-view-files
eco-view-files: $(addprefix $(eco_views)/rgd_top.,lef gds v spef) $(foreach mode,func shift mbist,$(eco_views)/rgd_top_$(mode).sdc)

$(eco_views)/rgd_top.lef: override LEVEL := rgd_top
$(eco_views)/rgd_top.lef: views := $(eco_views)
$(eco_views)/rgd_top.lef: $(results)/6_final.odb $(results)/6_final.spef constraints/rgd_top/views.sdc flow/common/write_views.tcl tools/tools.mk
	$(write_views)

$(eco_views)/rgd_top.gds $(eco_views)/rgd_top.v $(eco_views)/rgd_top.spef: $(eco_views)/rgd_top.%: $(results)/6_final.% $(results)/6_final.odb
	mkdir -p $(eco_views)
	cp $< $@

$(eco_views)/rgd_top_%.sdc: constraints/rgd_top/%.sdc $(results)/6_final.v $(results)/6_final.spef flow/views/mode_sdc.tcl
	mkdir -p $(eco_views)
	env MODE_LIBS='$(call flow_value,SLOW_LIB_FILES)' MODE_NETLIST=$(results)/6_final.v MODE_TOP=rgd_top \
		MODE_SPEF=$(results)/6_final.spef MODE_SDC=$< MODE_SDC_OUT=$@ \
		sta -no_init -no_splash -exit flow/views/mode_sdc.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
endif

# the project's own checks on the ECO's database
include eco/own_checks.mk
include eco/checks.mk
