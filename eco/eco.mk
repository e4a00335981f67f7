# ECO 1 on the routed top of release 1.1
# The patches are applied to a copy of the sources in the build folder, and
# the script edits the released routed database, which is never rebuilt from
# here. The ECO's netlist is proved against the patched RTL's synthesis.
eco_level := rgd_top_eco1
eco_levels := $(eco_level)
eco_build := build/$(eco_level)
eco_source := $(eco_build)/src
eco_results := $(eco_build)/results
eco_patches := eco/rtl.patch
eco_copied := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv model/*.py tests/*.py tests/*.sv tests/cases/*))

.PHONY: eco-source eco-synth eco-route eco-finish eco-views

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

eco-views: eco-finish
	$(MAKE) --no-print-directory LEVEL=$(eco_level) views

ifeq ($(LEVEL),$(eco_level))
$(stamps)/synth: $(eco_source)/done

# The ECO is redone when the released layout or the script changes.
eco_inputs := $(ECO_SCRIPT) eco/eco.mk $(ECO_START) $(ECO_SDC) $(LAYER_PARASITICS_FILE) $(config)

$(eco_build)/stamps/route: FORCE
	$(call eco_stamp,$@,$(eco_inputs))

$(results)/6_1_fill.odb: $(eco_build)/stamps/route | $(results) $(logs)
	$(run_eco)
	cp $(ECO_SDC) $(results)/6_1_fill.sdc

$(results)/6_final.odb: $(results)/6_1_fill.odb
	$(layout) do-6_report
endif
