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

# $(call simulate_activity,FOLDER,BENCH,SOURCES,DEFINES,PLUSARGS,VERDICT,SAIF,SCOPE,FROM)
# A netlist run that writes the switching activity of SCOPE (a dotted
# instance path) as SAIF, from FROM (ps) to the end of the run. The file
# holds one entry per net of each module and none for the cells.
# Flops without a reset start at a seeded random value, as they power up in
# silicon. From X they would hold their nets unknown, and the simulator
# counts no toggle to or from X.
simulate_activity = $(call simulate,$(1),$(2),$(3),$(4),$(5),$(6),-nospecify -initreg random:1 \
	--build-threads $(SIM_THREADS) --activity $(7) --activity-scope $(8) --activity-from $(9))

# $(call simulate_logged,FOLDER,BENCH,SOURCES,DEFINES,PLUSARGS,OPTIONS)
# A run that is judged afterwards, from FOLDER/run.log and the exit status
# in FOLDER/status.
define simulate_logged
mkdir -p $(1)
cd $(1) && $(or $(SIM_EXE),poppy) sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(6) \
	--top $(2) $(addprefix +define+,$(4)) $(abspath $(3)) $(5) > run.log 2>&1; \
	echo $$? > status; tail -20 run.log
endef

# $(call simulate_fails,FOLDER,BENCH,SOURCES,DEFINES,PLUSARGS,PATTERN,OPTIONS)
# A run on a design with a planted fault. It passes only where the simulator
# exits with an error and a line of the log matches PATTERN.
define simulate_fails
$(call simulate_logged,$(1),$(2),$(3),$(4),$(5),$(7))
test "$$(cat $(1)/status)" != 0 && grep -q '$(6)' $(1)/run.log
endef
