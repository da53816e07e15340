DECODER_BUILD := build/decoder/unit
DECODER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DECODER_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

DECODER_RTL := \
	rtl/turbo_control.sv \
	rtl/siso.sv \
	rtl/acs_forward.sv \
	rtl/acs_backward.sv \
	rtl/branch_store.sv \
	rtl/interleaver.sv \
	rtl/crc_check.sv \
	rtl/sram_2p_256x16.sv \
	rtl/sram_64x64.sv \
	rtl/clock_gate.sv

DECODER_MEMORIES := \
	$(DECODER_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(DECODER_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(DECODER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(DECODER_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: unit-decoder unit-decoder-verilator unit-decoder-vectors unit-decoder-vectors-check
UNIT_SIM_TARGETS += unit-decoder

# Vectors are committed. The first target rebuilds them from the model, the
# second fails when the committed ones no longer match it.
unit-decoder-vectors:
	python3 tests/unit/gen_decoder.py

unit-decoder-vectors-check:
	rm -rf $(DECODER_BUILD)/vectors
	python3 tests/unit/gen_decoder.py $(DECODER_BUILD)/vectors
	diff -r tests/cases/unit_decoder $(DECODER_BUILD)/vectors

# The simulator takes the kit's own clock-gate cell.
unit-decoder:
	mkdir -p $(DECODER_BUILD)
	$(SIM) $(SIM_FLAGS) $(SIM_CELL_FLAGS) $(SIM_TOP) decoder_tb \
		tests/unit/decoder_tb.sv $(DECODER_RTL) \
		$(DECODER_CELL_MODELS)/sg13g2_udp.v $(DECODER_CELL_MODELS)/sg13g2_stdcell.v $(DECODER_MEMORIES)

# Verilator cannot read the kit's cell models, so a behavioural cell stands in.
unit-decoder-verilator:
	mkdir -p $(DECODER_BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert +define+FUNCTIONAL \
		--top-module decoder_tb -Mdir $(DECODER_BUILD)/verilator \
		tests/unit/decoder_tb.sv $(DECODER_RTL) tests/unit/sg13g2_slgcp_1.sv $(DECODER_MEMORIES)
	$(DECODER_BUILD)/verilator/Vdecoder_tb
