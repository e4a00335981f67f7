# ECO 1 on the routed top of release 1.1
# The patches are applied to a copy of the sources in the build folder, and
# the script edits the released routed database, which is never rebuilt from
# here. The ECO's netlist is proved against the patched RTL's synthesis.
eco_level := rgd_top_eco1
eco_levels := $(eco_level)
eco_build := build/$(eco_level)
eco_source := $(eco_build)/src
eco_results := $(eco_build)/results
eco_patches := eco/rtl.patch eco/bench.patch
eco_copied := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv model/*.py tests/*.py tests/*.sv tests/cases/*))

.PHONY: eco-source eco-synth eco-route eco-finish eco-views eco-equivalence

define eco_stamp
@mkdir -p $(dir $(1))
@cat $(sort $(2)) /dev/null | sha1sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(eco_build)/stamps/source: FORCE
	$(call eco_stamp,$@,$(eco_copied) $(eco_patches))

# the patched copy, with its case files generated anew
$(eco_source)/done: $(eco_build)/stamps/source
	rm -rf $(eco_source)
	mkdir -p $(eco_source)
	cp -r rtl tb model tests $(eco_source)/
	for patch in $(eco_patches); do patch -d $(eco_source) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(eco_source) && python3 tests/gen_cases.py
	touch $@

eco-source: $(eco_source)/done

eco-synth: $(eco_source)/done
	$(MAKE) --no-print-directory LEVEL=$(eco_level) $(eco_build)/synthesis/$(eco_level).v

eco-route: $(eco_source)/done
	$(MAKE) --no-print-directory LEVEL=$(eco_level) $(eco_results)/6_1_fill.odb

eco-finish: eco-route
	$(MAKE) --no-print-directory LEVEL=$(eco_level) $(eco_results)/6_final.odb $(eco_results)/6_final.def $(eco_results)/6_final.gds

# The ECO changes nothing at the top's edge, so its abstract must equal the
# released one.
eco-views: eco-finish
	$(MAKE) --no-print-directory LEVEL=$(eco_level) eco-view-files
	cmp $(eco_build)/views/rgd_top.lef build/rgd_top/views/rgd_top.lef

# the ECO's routed netlist against the patched RTL, with the patched
# synthesis's stages
eco-equivalence: eco-synth eco-finish
	$(MAKE) --no-print-directory LEVEL=$(eco_level) equivalence

# The frozen layouts must come out as released. The same comparison is made
# on a copy of the top's DEF with one line added, which must fail.
.PHONY: release-check
release-check:
	sha1sum -c eco/release_1.1.sha1
	mkdir -p $(eco_build)/release_check/build/rgd_top/results
	cp build/rgd_top/results/6_final.def $(eco_build)/release_check/build/rgd_top/results/
	echo "# changed" >> $(eco_build)/release_check/build/rgd_top/results/6_final.def
	cd $(eco_build)/release_check && ! grep rgd_top $(abspath eco/release_1.1.sha1) | sha1sum -c --quiet

ifeq ($(LEVEL),$(eco_level))
$(stamps)/synth: $(eco_source)/done

# The ECO is redone when the released layout or the script changes.
eco_inputs := $(ECO_SCRIPT) $(ECO_START) $(ECO_SDC) $(LAYER_PARASITICS_FILE) $(config)

$(eco_build)/stamps/route: FORCE
	$(call eco_stamp,$@,$(eco_inputs))

$(results)/6_1_fill.odb: $(eco_build)/stamps/route | $(results) $(logs)
	$(run_eco)
	cp $(ECO_SDC) $(results)/6_1_fill.sdc

$(results)/6_final.odb: $(results)/6_1_fill.odb
	$(layout) do-6_report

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
