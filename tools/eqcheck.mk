EQUIVALENCE_EXE := $(shell command -v eqcheck)
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL ?= 1800
EQUIVALENCE_MEMORY ?= 10
EQUIVALENCE_SCAN_OUTPUTS ?= scan_out
EQUIVALENCE_NETLIST ?=

equivalence := build/eq/$(LEVEL)
equivalence_clocks = $(sort $(shell sed -n 's/.*create_clock.*get_ports  *\([A-Za-z_][A-Za-z_0-9]*\).*/\1/p' \
	$(wildcard $(dir $(SDC_FILE))*.sdc)))

.PHONY: equivalence

# The flow's 6_final.v is taken where it is at least as new as 6_final.odb,
# else the netlist is written from the database. The check runs in the
# resolved folder, because the checker refuses a path through a symbolic link
# and inputs in its own folder.
equivalence:
	$(if $(equivalence_clocks),,$(error no clock port in the constraints of $(LEVEL)))
	rm -rf $(equivalence)
	mkdir -p $(equivalence)/in

	if [ -n "$(EQUIVALENCE_NETLIST)" ]; then \
		cp $(EQUIVALENCE_NETLIST) $(equivalence)/routed.v; \
	elif [ -f $(results)/6_final.v ] && [ ! $(results)/6_final.v -ot $(results)/6_final.odb ]; then \
		cp $(results)/6_final.v $(equivalence)/routed.v; \
	else \
		env DATABASE=$(abspath $(results)/6_final.odb) NETLIST_FILE=$(abspath $(equivalence)/routed.v) \
			$(PNR_EXE) -exit -no_init -threads $(EQUIVALENCE_THREADS) tools/final_netlist.tcl \
			> $(equivalence)/routed.log 2>&1 || (tail -20 $(equivalence)/routed.log; false); \
	fi

	realpath -e $(call flow_value,SLOW_LIB_FILES) > $(equivalence)/libraries.txt
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) --threads $(EQUIVALENCE_THREADS) \
		$$(sed 's/^/--lib /' $(equivalence)/libraries.txt) \
		$(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS)) \
		-o $(equivalence)/in/reference.v --findings $(equivalence)/in/reference.findings \
		$(VERILOG_FILES) > $(equivalence)/reference.log 2>&1 \
		|| (tail -20 $(equivalence)/reference.log; false)
	cp -r $(synthesis)/stages $(equivalence)/in/stages

	python3 tools/eqcheck_job.py --top $(DESIGN_NAME) \
		--netlist $(equivalence)/routed.v --netlist-copy $(equivalence)/in/routed.v \
		--remove-output $(EQUIVALENCE_SCAN_OUTPUTS) \
		--reference $(equivalence)/in/reference.v --stages $(equivalence)/in/stages \
		--liberty $$(cat $(equivalence)/libraries.txt) \
		--clock $(equivalence_clocks) --hold-low $(SCAN_CLOCK_GATE_ENABLE) \
		--wall $(EQUIVALENCE_WALL) --memory $(EQUIVALENCE_MEMORY) --threads $(EQUIVALENCE_THREADS) \
		--job $(equivalence)/job.yaml

	cd "$$(realpath $(equivalence))" || exit 1; \
		$(or $(EQUIVALENCE_EXE),eqcheck) --config job.yaml > run.log 2>&1; \
		status=$$?; \
		grep -h 'Verdict' run.log | sed 's/^.*Verdict/Verdict/'; \
		echo "exit status $$status, $$(realpath .)"; \
		test $$status -eq 0
