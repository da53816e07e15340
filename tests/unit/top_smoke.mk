SMOKE_BUILD := build/infra/top_smoke
SMOKE_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SMOKE_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SMOKE_MEMORIES := \
	$(SMOKE_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SMOKE_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SMOKE_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SMOKE_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SMOKE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SMOKE_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SMOKE_SOURCES := tests/unit/top_smoke_tb.sv $(wildcard rtl/*.sv)
SMOKE_RUNS    := +case=none +case=edge_offset +case=repeat +case=workload +case=collision_r3 \
                 +case=noise_only +case=cancel_sweep +case=reset

.PHONY: unit-top_smoke unit-top_smoke-verilator
UNIT_SIM_TARGETS += unit-top_smoke

# The simulator takes the kit's own clock-gate cell.
unit-top_smoke:
	@status=0; for run in $(SMOKE_RUNS); do \
		echo "smoke test $$run"; \
		$(SIM) $(SIM_FLAGS) $(SIM_CELL_FLAGS) $(SIM_TOP) top_smoke_tb $$run \
			$(SMOKE_SOURCES) $(SMOKE_CELL_MODELS)/sg13g2_udp.v $(SMOKE_CELL_MODELS)/sg13g2_stdcell.v $(SMOKE_MEMORIES) || status=1; \
	done; exit $$status

# Verilator cannot read the kit's cell models, so a behavioural cell stands in.
unit-top_smoke-verilator:
	mkdir -p $(SMOKE_BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert +define+FUNCTIONAL \
		--top-module top_smoke_tb -Mdir $(SMOKE_BUILD)/verilator \
		$(SMOKE_SOURCES) tests/unit/sg13g2_slgcp_1.sv $(SMOKE_MEMORIES)
	@status=0; for run in $(SMOKE_RUNS); do \
		echo "smoke test $$run"; \
		$(SMOKE_BUILD)/verilator/Vtop_smoke_tb $$run || status=1; \
	done; exit $$status
