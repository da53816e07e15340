CANCELLER_BUILD := build/demod/canceller_unit
CANCELLER_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CANCELLER_RTL   := rtl/canceller.sv rtl/turbo_encoder.sv rtl/remodulator.sv rtl/interleaver.sv \
                   rtl/octant_table.sv rtl/clock_gate.sv
CANCELLER_CASES := tests/cases/unit_canceller/cases.txt

.PHONY: unit-canceller unit-canceller-sim unit-canceller-verilator unit-canceller-cases
UNIT_SIM_TARGETS += unit-canceller-sim

unit-canceller: unit-canceller-sim unit-canceller-verilator

# Cases are committed; this target rebuilds them from the model.
unit-canceller-cases:
	python3 tests/unit/gen_canceller.py

unit-canceller-sim:
	$(SIM) $(SIM_FLAGS) $(SIM_TOP) canceller_tb tests/unit/canceller_tb.sv $(CANCELLER_RTL) \
		$(CANCELLER_CELLS)/sg13g2_udp.v $(CANCELLER_CELLS)/sg13g2_stdcell.v +cases=$(CANCELLER_CASES)

unit-canceller-verilator:
	mkdir -p $(CANCELLER_BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
		--top-module canceller_tb -Mdir $(CANCELLER_BUILD)/verilator \
		tests/unit/canceller_tb.sv $(CANCELLER_RTL) tests/unit/sg13g2_slgcp_1.sv > $(CANCELLER_BUILD)/verilator.log 2>&1 \
		|| { tail -20 $(CANCELLER_BUILD)/verilator.log; exit 1; }
	$(CANCELLER_BUILD)/verilator/Vcanceller_tb +cases=$(CANCELLER_CASES)
