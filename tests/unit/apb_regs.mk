APB_REGS_BUILD := build/infra_b/unit
APB_REGS_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
APB_REGS_SEEDS ?= 1 2 3 4 5

APB_REGS_RTL := \
	rtl/apb_regs.sv \
	rtl/apb_regs_core.sv \
	rtl/reset_sync.sv \
	rtl/clock_gate.sv

.PHONY: unit-apb_regs unit-apb_regs-verilator
UNIT_SIM_TARGETS += unit-apb_regs

# Every seed runs three times: with the real synchronizer from unknown
# flops, with the model that takes a change near a clock edge one edge late,
# and with every flop of the unit started at random.
APB_REGS_RUN = $(SIM) $(SIM_FLAGS) $(SIM_CELL_FLAGS) $(SIM_TIMESCALE) $(SIM_TOP) apb_regs_tb \
	tests/unit/apb_regs_tb.sv $(APB_REGS_RTL) \
	$(APB_REGS_CELL_MODELS)/sg13g2_udp.v $(APB_REGS_CELL_MODELS)/sg13g2_stdcell.v

unit-apb_regs:
	mkdir -p $(APB_REGS_BUILD)
	for seed in $(APB_REGS_SEEDS); do \
		echo "apb_regs seed $$seed"; \
		$(APB_REGS_RUN) $(SIM_SEED) $$seed rtl/sync_bit.sv || exit 1; \
		$(APB_REGS_RUN) $(SIM_SEED) $$seed tests/unit/sync_bit_jitter.sv || exit 1; \
		$(APB_REGS_RUN) $(SIM_SEED) $$seed $(call SIM_RANDOM_START,$$seed,apb_regs) rtl/sync_bit.sv || exit 1; \
	done

# Verilator cannot read the kit's cell models, so a behavioural cell stands in.
unit-apb_regs-verilator:
	mkdir -p $(APB_REGS_BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
		--top-module apb_regs_tb -Mdir $(APB_REGS_BUILD)/verilator \
		tests/unit/apb_regs_tb.sv $(APB_REGS_RTL) rtl/sync_bit.sv tests/unit/sg13g2_slgcp_1.sv
	$(APB_REGS_BUILD)/verilator/Vapb_regs_tb +verilator+seed+1 +verilator+rand+reset+2
