# INPUTS
# A build of the release 1.0 commit (59ed3e1) with its power run (signoff
# --only power) and the first gated synthesis (bank gates by drive, no
# power weight) must be linked or copied under build/ beforehand.
POWER_BUILD   := build/power
POWER_NETLIST ?= build/synth_gated/asmrx.v
POWER_CELLS   ?= $(dir $(POWER_NETLIST))cells.rpt
POWER_RUN     ?= build/release_1.0/power
POWER_BASE    ?= build/release_1.0/flow
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TEST    := +test=workload +seed=1 +period_ns=8.333
POWER_NOTE    ?= runs/power_estimate.rst

.PHONY: power-counts power-estimate power-estimate-bad

# WORKLOAD ON THE GATED NETLIST
# The observer sits beside the testbench as a second top and reads the
# netlist's nets by hierarchical name.
$(POWER_BUILD)/observer.sv: $(POWER_NETLIST) tests/power/gen_observer.py
	mkdir -p $(POWER_BUILD)
	python3 tests/power/gen_observer.py $(POWER_NETLIST) $@

$(POWER_BUILD)/counts.txt: $(POWER_BUILD)/observer.sv $(POWER_NETLIST) tb/asmrx_tb.sv
	$(SIM) $(SIM_FLAGS) $(SIM_GATE_FLAGS) $(SIM_TOP) asmrx_tb $(SIM_TOP) power_observer \
	  $(POWER_TEST) +pulse_counts=$@.new tb/asmrx_tb.sv $(POWER_BUILD)/observer.sv $(POWER_NETLIST) $(GATE_MODELS) \
	  > $(POWER_BUILD)/workload.log 2>&1 || { tail -20 $(POWER_BUILD)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_BUILD)/workload.log
	mv $@.new $@

power-counts: $(POWER_BUILD)/counts.txt

# ESTIMATE
power_estimate = python3 scripts/power_estimate.py --power-run $(1) \
	--base-netlist $(POWER_BASE)/6_final.v --base-cells $(POWER_BASE)/synth/cells.rpt \
	--gated-netlist $(POWER_NETLIST) --gated-cells $(POWER_CELLS) \
	--counts $(POWER_BUILD)/counts.txt --liberty $(POWER_LIBERTY) $(2)

power-estimate: $(POWER_BUILD)/counts.txt
	$(call power_estimate,$(POWER_RUN),--note $(POWER_NOTE))

# The activity file cut to its first half must stop the estimate.
POWER_BAD := $(POWER_BUILD)/bad

power-estimate-bad: $(POWER_BUILD)/counts.txt
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/activity
	ln -s $(abspath $(POWER_RUN))/power $(abspath $(POWER_RUN))/report.json $(POWER_BAD)/
	head -c $$(( $$(stat -c %s $(POWER_RUN)/activity/activity.tcl) / 2 )) $(POWER_RUN)/activity/activity.tcl \
	  > $(POWER_BAD)/activity/activity.tcl
	@status=0; $(call power_estimate,$(POWER_BAD)) > $(POWER_BAD)/estimate.out 2>&1 || status=$$?; \
	cat $(POWER_BAD)/estimate.out; \
	test $$status -ne 0 && grep -q '^FAIL .*activity' $(POWER_BAD)/estimate.out
	@echo "the estimate failed on the cut activity file"
