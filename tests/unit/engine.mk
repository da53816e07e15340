ENGINE_BUILD   := build/infra/engine
ENGINE_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ENGINE_UNITS   := search search_lane demod carrier_loop turbo_control siso acs_forward acs_backward \
                  branch_store interleaver crc_check canceller turbo_encoder remodulator
ENGINE_RTL     := $(filter-out $(addprefix rtl/,$(addsuffix .sv,$(ENGINE_UNITS))),$(wildcard rtl/*.sv))
ENGINE_SOURCES := tests/unit/engine_units.sv tests/unit/engine_tb.sv $(ENGINE_RTL)
ENGINE_MEMORIES := \
	$(ENGINE_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(ENGINE_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(ENGINE_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ENGINE_RUNS    := +limit=44 +limit=5 +limit=1 +sweep "+stress +seed=1" "+stress +seed=2" "+stress +seed=3"

.PHONY: unit-engine unit-engine-verilator engine-cases
UNIT_SIM_TARGETS += unit-engine

engine-cases:
	python3 tests/unit/gen_engine.py --out tests/cases/unit_engine

# The stand-in units replace the real ones, so only the engine schedule,
# the slot ports, the LLR buffer muxes and the message output are measured.
unit-engine:
	@status=0; for run in $(ENGINE_RUNS); do \
		echo "engine bench $$run"; \
		$(SIM) $(SIM_FLAGS) $(SIM_CELL_FLAGS) $(SIM_TOP) engine_tb $(ENGINE_SOURCES) \
			$(ENGINE_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
			$(ENGINE_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
			$(ENGINE_MEMORIES) $$run || status=1; \
	done; exit $$status

unit-engine-verilator:
	mkdir -p $(ENGINE_BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert +define+FUNCTIONAL \
		--top-module engine_tb -Mdir $(ENGINE_BUILD)/verilator \
		$(ENGINE_SOURCES) tests/unit/sg13g2_slgcp_1.sv $(ENGINE_MEMORIES)
	@status=0; for run in $(ENGINE_RUNS); do \
		echo "engine bench $$run"; \
		$(ENGINE_BUILD)/verilator/Vengine_tb $$run || status=1; \
	done; exit $$status
