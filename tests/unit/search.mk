# SIM, SIM_FLAGS, SIM_TOP and SIM_PARAMETER come from the tools include.
VERILATOR ?= verilator

SEARCH_LANE_COUNTS := 12 16 24
SEARCH_BUILD       := build/search
SEARCH_CELLS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEARCH_SOURCES     := tests/unit/search_tb.sv rtl/search.sv rtl/search_lane.sv rtl/clock_gate.sv \
                      $(SEARCH_CELLS)/sg13g2_udp.v $(SEARCH_CELLS)/sg13g2_stdcell.v
SEARCH_CASES       := tests/cases/unit_search

.PHONY: unit-search unit-search-sim unit-search-verilator unit-search-cases
UNIT_SIM_TARGETS += unit-search-sim

unit-search: unit-search-sim unit-search-verilator

unit-search-sim:
	@for lanes in $(SEARCH_LANE_COUNTS); do \
	  echo "search, $$lanes lanes, simulator"; \
	  $(SIM) $(SIM_FLAGS) $(SEARCH_SOURCES) $(SIM_TOP) search_tb $(SIM_PARAMETER)SEARCH_LANES=$$lanes \
	    +cases=$(SEARCH_CASES)/lanes_$$lanes.txt || exit 1; \
	done

unit-search-verilator:
	@mkdir -p $(SEARCH_BUILD)
	@for lanes in $(SEARCH_LANE_COUNTS); do \
	  echo "search, $$lanes lanes, Verilator"; \
	  $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
	    --top-module search_tb -GSEARCH_LANES=$$lanes --Mdir $(SEARCH_BUILD)/verilator_$$lanes \
	    $(SEARCH_SOURCES) > $(SEARCH_BUILD)/verilator_$$lanes.log 2>&1 || { tail -20 $(SEARCH_BUILD)/verilator_$$lanes.log; exit 1; }; \
	  $(SEARCH_BUILD)/verilator_$$lanes/Vsearch_tb +cases=$(SEARCH_CASES)/lanes_$$lanes.txt || exit 1; \
	done

unit-search-cases:
	python3 tests/unit/gen_search.py
