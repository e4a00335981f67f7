eco_level ?= rgd_top_eco2
eco_build ?= build/$(eco_level)
eco_source ?= $(eco_build)/src

.PHONY: eco-source eco-bench eco-bench-base

# The copy is made again whenever a frozen source, a case file or a patch
# changes, by name or content.
eco_source_patches := eco/rtl.patch eco/bench.patch
eco_source_inputs := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv model/*.py tests/*.py tests/*.sv \
	tests/*.tcl tests/cases/*) $(eco_source_patches))

$(eco_build)/stamps/source: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $(eco_source_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the patched copy, with its case files generated anew
$(eco_source)/done: $(eco_build)/stamps/source
	rm -rf $(eco_source)
	mkdir -p $(eco_source)
	cp -r rtl tb model tests $(eco_source)/
	rm -rf $(eco_source)/model/__pycache__
	for patch in $(eco_source_patches); do \
		patch -d $(eco_source) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(eco_source) && python3 tests/gen_cases.py && python3 tests/gen_cases.py --check
	touch $@

eco-source: $(eco_source)/done

# bench runs as the sign-off configuration lists them, a comma for each
# space within a run
eco_comma := ,
eco_bench_runs = $(shell python3 -c 'import json, sys; \
	print(" ".join(",".join(run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' eco/design.json)
eco_bench_name = $(patsubst +test=%,%,$(firstword $(subst $(eco_comma), ,$(1))))
eco_bench_define = CASES=$(abspath $(eco_source)/tests/cases)
eco_bench_models = $(rtl_cell_models) $(ram_models) $(eco_source)/tb/rgd_tb.sv
eco_bench_sources = $(patsubst rtl/%,$(eco_source)/rtl/%,$(rtl_files)) $(eco_bench_models)

define eco_bench_run
$(call simulate,$(eco_build)/bench/$(call eco_bench_name,$(1)),rgd_tb,$(eco_bench_sources),$(eco_bench_define),$(subst $(eco_comma), ,$(1)),BENCH)

endef

eco-bench: $(eco_source)/done
	$(foreach run,$(eco_bench_runs),$(call eco_bench_run,$(run)))

# Every run of the patched bench must stop at an ACTIVE check on release
# 1.3's RTL, which answers 0x00C with PSLVERR.
eco_bench_base_fails := ^BENCH FAIL [a-z_]*: line [0-9]*, cycle [0-9]*: apb read of ACTIVE: pslverr expected 0 got 1

define eco_bench_base_run
$(call simulate_fails,$(eco_build)/bench_base/$(call eco_bench_name,$(1)),rgd_tb,$(rtl_files) $(eco_bench_models),$(eco_bench_define),$(subst $(eco_comma), ,$(1)),$(eco_bench_base_fails))

endef

eco-bench-base: $(eco_source)/done
	$(foreach run,$(eco_bench_runs),$(call eco_bench_base_run,$(run)))
