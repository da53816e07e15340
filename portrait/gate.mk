PORTRAIT_FLOW   ?= build/portrait
PORTRAIT_FINAL  ?= $(PORTRAIT_FLOW)/6_final.v
PORTRAIT_CHAINS ?= $(PORTRAIT_FLOW)/scan_chains.txt
PORTRAIT_FLIGHT ?= $(ECO2_LAYOUT)/eco2_synth.v
PORTRAIT_GATE   ?= $(GATE_BUILD)/portrait

.PHONY: gate-portrait gate-portrait-gain gate-portrait-gain-bad portrait-equivalence portrait-equivalence-bad

# DERIVATIVE NETLIST
# The derivative is stitched afresh, so it is held against its own chain
# description. It has ECO2's function and reads ID version 0x03.
gate-portrait:
	rm -rf $(PORTRAIT_GATE) && mkdir -p $(PORTRAIT_GATE)
	-@$(call gate_scan,$(PORTRAIT_GATE)/scan,$(PORTRAIT_FINAL),$(PORTRAIT_CHAINS))
	@$(foreach order,$(GATE_RESET_ORDERS),\
	  $(call gate_xcheck,$(PORTRAIT_GATE)/xcheck_$(order).result,$(PORTRAIT_FINAL),derivative netlist ($(order)),$(gate_reset_$(order)) +id_version=03) && ) true
	@$(GATE_RUN) total $(PORTRAIT_GATE)/scan/chains.result $(PORTRAIT_GATE)/scan/shift.result \
	  $(foreach order,$(GATE_RESET_ORDERS),$(PORTRAIT_GATE)/xcheck_$(order).result)

# GAIN DROP
gate-portrait-gain:
	@$(call gate_eco_gain,$(PORTRAIT_GATE)_gain,$(PORTRAIT_FINAL),$(GATE_GAIN2_COUNTS),eco2)

# The ECO revision's netlist lacks the grouped count and reads version 1,
# so at count 13 it must fail this test on the ID word and on the message
# headers, and not on a build error.
PORTRAIT_GAIN_BAD := $(PORTRAIT_GATE)_gain_bad

gate-portrait-gain-bad:
	@mkdir -p $(dir $(PORTRAIT_GAIN_BAD))
	@$(call gate_must_fail,$(PORTRAIT_GAIN_BAD).out,$(call gate_eco_gain,$(PORTRAIT_GAIN_BAD),$(GATE_ECO),13,eco2),MISS ID word: seen 4153010c,MISS message [0-9]+ beat 0:)
	@echo "the ECO revision's netlist failed the derivative's gain test on its messages and ID word"

# EQUIVALENCE
# ECO2's chain proves the flight netlist equal to the patched RTL, so the
# derivative's final netlist is proved against the flight netlist alone,
# register by register. A direct proof from the RTL ran out of budget.
PORTRAIT_EQUIVALENCE := $(PORTRAIT_GATE)_equivalence
portrait_inputs = for file in $(PORTRAIT_FLIGHT) $(PORTRAIT_FINAL); do test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; done

portrait-equivalence:
	@$(portrait_inputs)
	$(EQUIVALENCE) --netlists $(PORTRAIT_EQUIVALENCE) $(PORTRAIT_FLIGHT) $(PORTRAIT_FINAL)

# The proof must end different, never undecided, on two wrong derivatives:
# the final netlist with the gain-drop compare's XNOR on symbol bit 2 made
# an XOR, and the ECO revision's netlist, which lacks ECO2's change. Each
# must name a gain register. The layout merges the compare's AND gates, so
# the changed gate is found by the net of an XNOR, which it keeps.
PORTRAIT_BAD       := $(PORTRAIT_GATE)_equivalence_bad
PORTRAIT_WRONG_NET := eco_symbol_equal_2
PORTRAIT_GAIN_REGISTERS := u_demod\.(gain_drop|proportional_select|integral_select)

# $(1) case, $(2) wrong netlist
portrait_wrong = \
	if $(EQUIVALENCE) --netlists $(PORTRAIT_BAD)/$(1) $(PORTRAIT_FLIGHT) $(2) > $(PORTRAIT_BAD)/$(1).log 2>&1; then \
	  echo "FAIL the proof passes the wrong derivative $(1)"; exit 1; fi; \
	$(EQUIVALENCE_DIFFERENCE) $(PORTRAIT_BAD)/$(1)/layout.log | cut -c1-160 || { tail -5 $(PORTRAIT_BAD)/$(1).log; echo "FAIL $(1): the proof found no difference"; exit 1; }; \
	points=$$($(EQUIVALENCE_POINTS) $(PORTRAIT_BAD)/$(1)/layout.log) || true; \
	cut -c1-240 <<< "$$points"; \
	grep -q -E '$(PORTRAIT_GAIN_REGISTERS)' <<< "$$points" || { echo "FAIL $(1): the proof names no gain register"; exit 1; }

portrait-equivalence-bad:
	@$(portrait_inputs)
	rm -rf $(PORTRAIT_BAD) && mkdir -p $(PORTRAIT_BAD)
	python3 portrait/change_gate.py $(PORTRAIT_FINAL) $(PORTRAIT_BAD)/gate.v --net $(PORTRAIT_WRONG_NET)
	@$(call portrait_wrong,gate,$(PORTRAIT_BAD)/gate.v)
	@$(call portrait_wrong,eco,$(GATE_ECO))
	@echo "both wrong derivatives ended NOT-EQUIVALENT"
