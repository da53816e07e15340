GATE_BUILD     := build/gate
GATE_SYNTH     ?= build/flow/synth/asmrx.v
GATE_STITCHED  ?= build/flow/3_3_place.v
GATE_CHAINS    ?= build/flow/scan_chains.txt
GATE_RUN       := python3 tests/gate/run_check.py
GATE_TIMEOUT   ?= 300

GATE_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS := \
	$(GATE_CELL_MODELS)/sg13g2_udp.v \
	$(GATE_CELL_MODELS)/sg13g2_stdcell.v \
	$(GATE_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GATE_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(GATE_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(GATE_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(GATE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(GATE_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The simulator's settings for netlists (cell models without their timing,
# SRAM models in their functional view) come from the tools' make include.
# Without them the checks cannot run, and so fail.
ifdef SIM_GATE_FLAGS
GATE_SIM = $(SIM) $(SIM_FLAGS) $(SIM_GATE_FLAGS) $(SIM_TOP)
else
GATE_SIM = sh -c 'echo "FAIL the tools include defines no SIM_GATE_FLAGS"; exit 1'
endif

.PHONY: gate gate-scan gate-xcheck gate-eco gate-eco-gain gate-eco-gain-bad gate-eco2 gate-eco2-gain gate-eco2-gain-bad gate-bad gate-skew

gate: gate-scan gate-xcheck

# SCAN SHIFT
# $(1) result folder, $(2) stitched netlist, $(3) chain description
gate_scan = rm -rf $(1) && mkdir -p $(1) && \
	$(GATE_RUN) run --name "chain description" --result $(1)/chains.result --require $(2) --require $(3) -- \
		python3 tests/gate/scan_chains.py $(3) $(2) $(1)/scan_chain_map.sv && \
	$(GATE_RUN) run --name "scan shift" --result $(1)/shift.result --timeout $(GATE_TIMEOUT) \
		--require $(2) --require $(1)/scan_chain_map.sv -- \
		$(GATE_SIM) scan_shift_tb $(1)/scan_chain_map.sv tests/gate/scan_shift_tb.sv $(2) $(GATE_MODELS) && \
	$(GATE_RUN) total $(1)/chains.result $(1)/shift.result

gate-scan:
	@$(call gate_scan,$(GATE_BUILD)/scan,$(GATE_STITCHED),$(GATE_CHAINS))

# FOUR-STATE RESET
# Each netlist runs with both resets asserted at time 0, and with either one
# asserted 100 ns later so that it is released after the other.
GATE_RESET_ORDERS := together apb_later core_later
gate_reset_together   :=
gate_reset_apb_later  := +apb_reset_delay_ns=100
gate_reset_core_later := +core_reset_delay_ns=100

# Every run ends with one burst of a testbench case decoded and sent.
GATE_MESSAGE_CASE ?= edge_offset

# $(1) result file, $(2) netlist, $(3) name, $(4) plusargs
gate_xcheck = $(GATE_RUN) run --name "$(3)" --result $(1) --timeout $(GATE_TIMEOUT) --require $(2) \
	--require tests/cases/$(GATE_MESSAGE_CASE).beats.hex -- \
	$(GATE_SIM) xcheck_tb +message_case=$(GATE_MESSAGE_CASE) $(4) tests/gate/xcheck_tb.sv $(2) $(GATE_MODELS)

gate-xcheck:
	rm -rf $(GATE_BUILD)/xcheck && mkdir -p $(GATE_BUILD)/xcheck
	@$(foreach order,$(GATE_RESET_ORDERS),\
	  $(call gate_xcheck,$(GATE_BUILD)/xcheck/synth_$(order).result,$(GATE_SYNTH),synthesized netlist ($(order)),$(gate_reset_$(order))) && \
	  $(call gate_xcheck,$(GATE_BUILD)/xcheck/stitched_$(order).result,$(GATE_STITCHED),stitched netlist ($(order)),$(gate_reset_$(order))) && ) true
	@$(GATE_RUN) total $(foreach order,$(GATE_RESET_ORDERS),$(GATE_BUILD)/xcheck/synth_$(order).result $(GATE_BUILD)/xcheck/stitched_$(order).result)

# ECO NETLIST
# The ECO makes its registers from spare flops of the base and keeps every
# chain, so its netlist is held against the base's chain description. The
# reset runs leave the new LOOP field at zero, which keeps base behaviour.
GATE_ECO ?= $(ECO_LAYOUT)/eco_2_route.v

gate-eco:
	rm -rf $(GATE_BUILD)/eco && mkdir -p $(GATE_BUILD)/eco
	-@$(call gate_scan,$(GATE_BUILD)/eco/scan,$(GATE_ECO),$(GATE_CHAINS))
	@$(foreach order,$(GATE_RESET_ORDERS),\
	  $(call gate_xcheck,$(GATE_BUILD)/eco/xcheck_$(order).result,$(GATE_ECO),ECO netlist ($(order)),$(gate_reset_$(order))) && ) true
	@$(GATE_RUN) total $(GATE_BUILD)/eco/scan/chains.result $(GATE_BUILD)/eco/scan/shift.result \
	  $(foreach order,$(GATE_RESET_ORDERS),$(GATE_BUILD)/eco/xcheck_$(order).result)

# ECO GAIN DROP
# The ECO's top-level test on a routed netlist, with its cases from the
# patched model in a patched tree of this run's own, which leaves the ECO's
# tree and synthesis alone. The lane count sets the busy cycles and so the
# length of the run, so the cases take the lane count of the RTL that the
# netlist was built from, and the testbench checks it in the ID register.
# Only the misses of port checks are printed, and the monitor's stay in the
# log.
GATE_GAIN_COUNTS := 13 0
GATE_GAIN_SHOW   := ^MISS (LOOP read back|lane count in ID|ID word|STAT_[A-Z]+|message)
GATE_LANES        = $(shell python3 -c 'from model import gen_cases; print(gen_cases.rtl_lanes())')

# $(1) result folder, $(2) netlist, $(3) counts, $(4) patched tree's
# target, eco or eco2
gate_eco_gain = rm -rf $(1) && mkdir -p $(1) && \
	{ $(MAKE) --no-print-directory $(or $(4),eco)-tree $(if $(filter eco2,$(4)),ECO2_TREE,ECO_TREE)=$(1)/tree > $(1)/tree.log 2>&1 || { tail -5 $(1)/tree.log; false; }; } && \
	(cd $(1)/tree && python3 tests/eco/gen_gain_drop.py --lanes $(GATE_LANES) $(3)) && \
	$(foreach count,$(3),\
	  $(GATE_RUN) run --name "gain drop count $(count)" --result $(1)/count_$(count).result --timeout $(GATE_TIMEOUT) \
		--show '$(GATE_GAIN_SHOW)' --require $(2) --require $(1)/tree/tests/cases/gain_drop_$(count).messages.hex -- \
		env --chdir=$(1)/tree $(GATE_SIM) gain_drop_top_tb $(SIM_DEFINE)GATE_NETLIST +case=gain_drop_$(count) \
		+lanes=$(GATE_LANES) tests/eco/gain_drop_top_tb.sv $(abspath $(2)) $(GATE_MODELS) && ) \
	$(GATE_RUN) total $(foreach count,$(3),$(1)/count_$(count).result)

gate-eco-gain:
	@$(call gate_eco_gain,$(GATE_BUILD)/eco_gain,$(GATE_ECO),$(GATE_GAIN_COUNTS))

# The base netlist has no gain drop, so at count 13 it must fail on the
# LOOP read-back and on the message headers, which carry the amplitude
# estimates, and not on a build error.
GATE_GAIN_BAD     := $(GATE_BUILD)/eco_gain_bad
GATE_BASE_NETLIST ?= build/flow/6_final.v

gate-eco-gain-bad:
	@mkdir -p $(GATE_BUILD)
	@$(call gate_must_fail,$(GATE_BUILD)/eco_gain_bad.out,$(call gate_eco_gain,$(GATE_GAIN_BAD),$(GATE_BASE_NETLIST),13),MISS LOOP read back: seen 00000063,MISS message [0-9]+ beat 0:)
	@echo "the base netlist failed the gain-drop test on its messages and LOOP"

# ECO2 NETLIST
# ECO2 rewires gates alone, so its netlist keeps the base's chains and
# reset behaviour, and reads ID version 0x03. Its gain test runs the grouped count at 13 and 31,
# which draw N[4:3] as 01 and 11, and count 0 against the base loop.
GATE_ECO2        ?= $(ECO2_LAYOUT)/eco2_2_route.v
GATE_GAIN2_COUNTS := 13 31 0

gate-eco2:
	rm -rf $(GATE_BUILD)/eco2 && mkdir -p $(GATE_BUILD)/eco2
	-@$(call gate_scan,$(GATE_BUILD)/eco2/scan,$(GATE_ECO2),$(GATE_CHAINS))
	@$(foreach order,$(GATE_RESET_ORDERS),\
	  $(call gate_xcheck,$(GATE_BUILD)/eco2/xcheck_$(order).result,$(GATE_ECO2),ECO2 netlist ($(order)),$(gate_reset_$(order)) +id_version=03) && ) true
	@$(GATE_RUN) total $(GATE_BUILD)/eco2/scan/chains.result $(GATE_BUILD)/eco2/scan/shift.result \
	  $(foreach order,$(GATE_RESET_ORDERS),$(GATE_BUILD)/eco2/xcheck_$(order).result)

gate-eco2-gain:
	@$(call gate_eco_gain,$(GATE_BUILD)/eco2_gain,$(GATE_ECO2),$(GATE_GAIN2_COUNTS),eco2)

# The ECO revision's netlist drops at symbol 32 + N and reads version 1,
# so at count 13 it must fail the ECO2 test on the ID word and on the
# message headers, and not on a build error.
GATE_GAIN2_BAD := $(GATE_BUILD)/eco2_gain_bad

gate-eco2-gain-bad:
	@mkdir -p $(GATE_BUILD)
	@$(call gate_must_fail,$(GATE_BUILD)/eco2_gain_bad.out,$(call gate_eco_gain,$(GATE_GAIN2_BAD),$(GATE_ECO),13,eco2),MISS ID word: seen 4153010c,MISS message [0-9]+ beat 0:)
	@echo "the ECO revision's netlist failed the ECO2 gain test on its messages and ID word"

# CLOCK ARRIVAL AT PORT REGISTERS
# A report for tuning the clock tree, which fails until a tree exists. It
# joins the gate target once the flow has a clock tree stage.
GATE_TREE_DATABASE ?= build/flow/4_1_cts.odb
GATE_FUNC_SDC      ?= constraints/asmrx_func.sdc

gate-skew:
	rm -rf $(GATE_BUILD)/skew && mkdir -p $(GATE_BUILD)/skew
	@$(GATE_RUN) run --name "clock arrival at port registers" --result $(GATE_BUILD)/skew/skew.result \
		--timeout $(GATE_TIMEOUT) --require $(GATE_TREE_DATABASE) -- \
		env CHECK_DATABASE=$(GATE_TREE_DATABASE) FLOW_SDC=$(GATE_FUNC_SDC) SKEW_REPORT=$(GATE_BUILD)/skew/report.txt \
		$(PNR) $(PNR_FLAGS) tests/gate/port_clock_skew.tcl
	@cat $(GATE_BUILD)/skew/report.txt 2>/dev/null || true
	@$(GATE_RUN) total $(GATE_BUILD)/skew/skew.result

# SPOILED INPUTS
# Each check must fail, and for the planted reason, on a copy with one
# fault: two links of chain 3 exchanged in the netlist, two neighbouring
# flops of chain 5 exchanged in the description only, one inverter added to
# a link of chain 2, the scan enable of a flop of chain 4 tied high, the
# enable of slot buffer 0 tied high, and the reset of the m_axis_tvalid flop
# tied off.
GATE_BAD := $(GATE_BUILD)/bad

# $(1) output file, $(2) command, $(3) expected failure, $(4) a second
# expected failure, if any
gate_must_fail = status=0; { $(2) ; } > $(1) 2>&1 || status=$$?; cat $(1); \
	test $$status -ne 0 && grep -q -E '$(3)' $(1) && grep -q -E '$(or $(4),$(3))' $(1)

gate-bad:
	rm -rf $(GATE_BAD) && mkdir -p $(GATE_BAD)
	python3 tests/gate/spoil.py $(GATE_STITCHED) $(GATE_BAD)/links.v --chains $(GATE_CHAINS) --swap-links 3 100 700
	python3 tests/gate/spoil.py $(GATE_CHAINS) $(GATE_BAD)/listed.txt --swap-listed 5 200 201
	python3 tests/gate/spoil.py $(GATE_STITCHED) $(GATE_BAD)/inverted.v --chains $(GATE_CHAINS) --invert-link 2 300
	python3 tests/gate/spoil.py $(GATE_STITCHED) $(GATE_BAD)/enable.v --chains $(GATE_CHAINS) --tie-scan-enable 4 500
	python3 tests/gate/spoil.py $(GATE_STITCHED) $(GATE_BAD)/memory.v --tie-high u_slot_buffer_0.u_macro A_MEN
	python3 tests/gate/spoil.py $(GATE_SYNTH) $(GATE_BAD)/reset.v --cut-reset m_axis_tvalid
	@$(call gate_must_fail,$(GATE_BAD)/links.out,$(call gate_scan,$(GATE_BAD)/links,$(GATE_BAD)/links.v,$(GATE_CHAINS)),FAIL chain 3: [0-9]+ wrong bits at scan_out)
	@$(call gate_must_fail,$(GATE_BAD)/listed.out,$(call gate_scan,$(GATE_BAD)/listed,$(GATE_STITCHED),$(GATE_BAD)/listed.txt),FAIL chain 5: flops out of order)
	@$(call gate_must_fail,$(GATE_BAD)/inverted.out,$(call gate_scan,$(GATE_BAD)/inverted,$(GATE_BAD)/inverted.v,$(GATE_CHAINS)),FAIL chain 2: 1 links differ.* inverted,FAIL chain 2: [0-9]+ wrong bits at scan_out)
	@$(call gate_must_fail,$(GATE_BAD)/enable.out,$(call gate_scan,$(GATE_BAD)/enable,$(GATE_BAD)/enable.v,$(GATE_CHAINS)),FAIL 1 flops with a scan enable other than scan_en)
	@$(call gate_must_fail,$(GATE_BAD)/memory.out,$(call gate_scan,$(GATE_BAD)/memory,$(GATE_BAD)/memory.v,$(GATE_CHAINS)),FAIL a memory enable is not low)
	@$(call gate_must_fail,$(GATE_BAD)/reset.out,$(call gate_xcheck,$(GATE_BAD)/reset.result,$(GATE_BAD)/reset.v,netlist with a reset cut) && $(GATE_RUN) total $(GATE_BAD)/reset.result,FAIL m_axis_tvalid unknown)
	@echo "every spoiled input failed for its planted fault"
