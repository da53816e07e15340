ECO_MAKEFILE  := $(lastword $(MAKEFILE_LIST))

# The wrong-patch runs call this file alone, without the main Makefile.
ifndef VERILATOR
include tools/tools.mk
endif

ECO_TREE      := build/eco/tree
ECO_BAD_TREE  := build/eco/bad
ECO_BASE_TREE := build/eco/base
ECO_PATCHES   := eco/rtl.patch eco/model.patch eco/test.patch eco/bench.patch
ECO_SOURCES   := Makefile design.json constraints flow model rtl scripts signoff tb tests tools
ECO_CASES     := tests/cases/unit_demod/cases.txt

.PHONY: eco-tree eco-unit eco-top eco-unit-bad eco-synth eco-cones

# PATCHED TREE
# Built afresh on every call from the checkout and the patches, so that it
# never keeps a file of an older base revision. A patch must apply exactly.
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_TREE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(ECO_TREE) && python3 tests/unit/gen_demod.py

# UNIT TESTS
eco-unit: eco-tree
	python3 tests/eco/check_base_cases.py $(ECO_CASES) $(ECO_TREE)/$(ECO_CASES)
	$(MAKE) -C $(ECO_TREE) unit-demod unit-apb_regs unit-apb_regs-verilator

# TOP-LEVEL TEST
# The scenario's messages and figures come from the patched models, one
# case a count. Both simulators run every case from the tree's root.
ECO_TOP_COUNTS := 0 1 13 31
ECO_KIT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_KIT_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO_MEMORIES   := $(ECO_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(ECO_KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(ECO_KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                  $(ECO_KIT_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                  $(ECO_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(ECO_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ECO_TOP_FILES   = tests/eco/gain_drop_top_tb.sv $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

eco-top: eco-tree
	cd $(ECO_TREE) && python3 tests/eco/gen_gain_drop.py $(ECO_TOP_COUNTS)
	cd $(ECO_TREE) && mkdir -p build/eco_top && $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
		+define+FUNCTIONAL --top-module gain_drop_top_tb -Mdir build/eco_top/verilator \
		$(ECO_TOP_FILES) tests/unit/sg13g2_slgcp_1.sv $(ECO_MEMORIES) > build/eco_top/verilator.log 2>&1 \
		|| { tail -20 build/eco_top/verilator.log; exit 1; }
	cd $(ECO_TREE) && status=0; for count in $(ECO_TOP_COUNTS); do \
		$(SIM) $(SIM_FLAGS) $(SIM_CELL_FLAGS) $(SIM_TOP) gain_drop_top_tb +case=gain_drop_$$count \
			$(ECO_TOP_FILES) $(ECO_KIT_CELLS)/sg13g2_udp.v $(ECO_KIT_CELLS)/sg13g2_stdcell.v $(ECO_MEMORIES) \
			> build/eco_top/sim_$$count.log 2>&1 || status=1; \
		build/eco_top/verilator/Vgain_drop_top_tb +case=gain_drop_$$count > build/eco_top/verilator_$$count.log 2>&1 || status=1; \
		grep -h -E '^gain_drop_|^MISS' build/eco_top/sim_$$count.log build/eco_top/verilator_$$count.log; \
		grep -q 'BENCH PASS' build/eco_top/sim_$$count.log && grep -q 'BENCH PASS' build/eco_top/verilator_$$count.log || status=1; \
	done; exit $$status

# Each wrong patch in tests/eco must make its test fail on a check, not on
# a build error. The simulator stops at the first failed check of the
# register test.
eco-unit-bad:
	for wrong in tests/eco/bad_*.patch; do \
		unit=$$(basename $$wrong .patch | sed -E 's/^bad_(demod|apb_regs|top)_.*/\1/'); \
		echo "$$wrong against the $$unit test"; \
		if [ $$unit = top ]; then \
			if $(MAKE) -f $(ECO_MAKEFILE) eco-top ECO_TREE=$(ECO_BAD_TREE) ECO_PATCHES="$(ECO_PATCHES) $$wrong" \
				ECO_TOP_COUNTS=13 > build/eco/bad.log 2>&1; then \
				echo "FAIL $$wrong passes"; exit 1; \
			fi; \
			grep -m 3 '^MISS' build/eco/bad.log || { echo "FAIL $$wrong stopped without a failed check"; exit 1; }; \
		else \
			$(MAKE) -f $(ECO_MAKEFILE) eco-tree ECO_TREE=$(ECO_BAD_TREE) ECO_PATCHES="$(ECO_PATCHES) $$wrong" > /dev/null || exit 1; \
			if $(MAKE) -C $(ECO_BAD_TREE) unit-$$unit-verilator > build/eco/bad.log 2>&1; then \
				echo "FAIL $$wrong passes"; exit 1; \
			fi; \
			grep -E '^[0-9]+ cases, [0-9]+ passed, [1-9][0-9]* failed|Assertion failed in apb_regs_tb.check' build/eco/bad.log \
				|| { echo "FAIL $$wrong stopped without a failed check"; tail -5 build/eco/bad.log; exit 1; }; \
		fi; \
	done

# SYNTHESIS
# The base revision is synthesized from an unpatched copy with the same
# script, so that the two cell counts differ by the patch alone.
eco-synth: eco-tree
	rm -rf $(ECO_BASE_TREE)
	mkdir -p $(ECO_BASE_TREE)
	cp -r $(ECO_SOURCES) $(ECO_BASE_TREE)/
	$(MAKE) -C $(ECO_BASE_TREE) synth
	$(MAKE) -C $(ECO_TREE) synth
	python3 tests/eco/compare_cells.py $(ECO_BASE_TREE)/build/flow/synth $(ECO_TREE)/build/flow/synth
	$(MAKE) -f $(ECO_MAKEFILE) eco-cones

# The layout ECO rebuilds the next state of the changed loop registers by
# hand, so their fan-in cones in the base netlist must stay small.
ECO_CONE_LIMIT     := 40
ECO_CONE_NETLIST   := $(ECO_BASE_TREE)/build/flow/synth/asmrx.v
ECO_CONE_REGISTERS := 'u_demod\.proportional_select\[' 'u_demod\.integral_select\['

eco-cones:
	python3 tests/eco/cone_sizes.py $(ECO_CONE_NETLIST) $(ECO_CONE_LIMIT) $(ECO_CONE_REGISTERS)
