SIM_EXE := $(shell command -v poppy)
SIM_THREADS ?= 4

# $(call simulate,FOLDER,BENCH,SOURCES,DEFINES,PLUSARGS,VERDICT,OPTIONS)
# Registers start unknown, as no -initreg or --x-initial is given. A run
# passes on exit status 0 with the line "VERDICT PASS" in its log.
define simulate
mkdir -p $(1)
cd $(1) && $(or $(SIM_EXE),poppy) sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(7) \
	--top $(2) $(addprefix +define+,$(4)) $(abspath $(3)) $(5) > run.log 2>&1; \
	status=$$?; tail -20 run.log; test $$status -eq 0 && grep -q '^$(6) PASS' run.log
endef

# Netlists run on the kit's cell models with their specify blocks off, which
# leaves every cell without delay.
simulate_netlist = $(call simulate,$(1),$(2),$(3),$(4),$(5),$(6),-nospecify)
