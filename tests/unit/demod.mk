DEMOD_BUILD  := build/demod/unit
DEMOD_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DEMOD_RTL    := rtl/demod.sv rtl/carrier_loop.sv rtl/octant_table.sv rtl/clock_gate.sv
DEMOD_CASES  := tests/cases/unit_demod/cases.txt

.PHONY: unit-demod unit-demod-sim unit-demod-verilator unit-demod-cases
UNIT_SIM_TARGETS += unit-demod-sim

unit-demod: unit-demod-sim unit-demod-verilator

# Cases are committed; this target rebuilds them from the model.
unit-demod-cases:
	python3 tests/unit/gen_demod.py

unit-demod-sim:
	$(SIM) $(SIM_FLAGS) $(SIM_TOP) demod_tb tests/unit/demod_tb.sv $(DEMOD_RTL) \
		$(DEMOD_CELLS)/sg13g2_udp.v $(DEMOD_CELLS)/sg13g2_stdcell.v +cases=$(DEMOD_CASES)

unit-demod-verilator:
	mkdir -p $(DEMOD_BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
		--top-module demod_tb -Mdir $(DEMOD_BUILD)/verilator \
		tests/unit/demod_tb.sv $(DEMOD_RTL) tests/unit/sg13g2_slgcp_1.sv > $(DEMOD_BUILD)/verilator.log 2>&1 \
		|| { tail -20 $(DEMOD_BUILD)/verilator.log; exit 1; }
	$(DEMOD_BUILD)/verilator/Vdemod_tb +cases=$(DEMOD_CASES)
