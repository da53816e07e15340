SRAM_BUILD  := build/sram_unit
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_SEEDS  ?= 1 2 3

SRAM_MACROS := \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SRAM_RUN = $(SIM) $(SIM_FLAGS) $(SIM_CELL_FLAGS) $(SIM_TOP) sram_tb tests/unit/sram_tb.sv $(SRAM_MACROS)

.PHONY: unit-sram unit-sram-bad
UNIT_SIM_TARGETS += unit-sram

unit-sram:
	@status=0; for seed in $(SRAM_SEEDS); do \
		echo "sram seed $$seed"; \
		$(SRAM_RUN) $(SIM_SEED) $$seed rtl/sram_512x64.sv rtl/sram_256x32.sv rtl/sram_64x64.sv || status=1; \
	done; exit $$status

# A copy of the LLR buffer's wrapper loads bit 18 of its read data as 1.
# The run must build, finish and count failed checks on that wrapper alone,
# so a compile error or a time-out does not pass for a caught fault.
SRAM_BAD := $(SRAM_BUILD)/sram_256x32_rdata18.sv

unit-sram-bad:
	@mkdir -p $(SRAM_BUILD)
	@sed 's/rdata <= macro_dout;/rdata <= macro_dout | 32'\''h0004_0000;/' rtl/sram_256x32.sv > $(SRAM_BAD)
	@grep -q "macro_dout | 32'h0004_0000" $(SRAM_BAD) || { echo "unit-sram-bad: fault not inserted"; exit 1; }
	@if $(SRAM_RUN) $(SIM_SEED) 1 rtl/sram_512x64.sv $(SRAM_BAD) rtl/sram_64x64.sv > $(SRAM_BUILD)/bad.log 2>&1; then \
		cat $(SRAM_BUILD)/bad.log; echo "unit-sram-bad: the faulty wrapper passed"; exit 1; \
	fi
	@grep -m 1 FAIL $(SRAM_BUILD)/bad.log || true; grep '^sram_256x32:' $(SRAM_BUILD)/bad.log || true
	@grep -Eq '^sram_256x32: [0-9]+ passed, [1-9][0-9]* failed' $(SRAM_BUILD)/bad.log \
		&& grep -Eq '^sram_512x64: [0-9]+ passed, 0 failed' $(SRAM_BUILD)/bad.log \
		&& grep -Eq '^sram_64x64: [0-9]+ passed, 0 failed' $(SRAM_BUILD)/bad.log \
		|| { tail -5 $(SRAM_BUILD)/bad.log; echo "unit-sram-bad: the run did not end on failed checks of sram_256x32"; exit 1; }
	@echo "unit-sram-bad: the faulty wrapper was caught"
