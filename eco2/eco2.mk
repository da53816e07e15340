ECO2_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# The wrong-patch runs call this file alone, without the main Makefile, and
# the first change's file brings the tools and the ECO's patch list.
ifndef ECO_PATCHES
include eco/eco.mk
endif

ECO2_TREE     := build/eco2/tree
ECO2_BAD_TREE := build/eco2/bad
ECO2_PATCHES  := $(ECO_PATCHES) eco2/rtl.patch eco2/model.patch eco2/test.patch eco2/bench.patch

# The bench runs from the checkout's root, so its gain-drop cases are kept
# in tests/cases under a prefix of their own. The tree writes them afresh
# from the patched model, with the top's lane count, and the unit tests
# require the two to be equal.
ECO2_BENCH_COUNTS := 22 1
ECO2_BENCH_PREFIX := eco2_gain_drop
ECO2_BENCH_CASES  := tests/cases
ECO2_BENCH_OUTPUT := build/bench_case

.PHONY: eco2-tree eco2-unit eco2-top eco2-unit-bad eco2-bench-case

# PATCHED TREE
# The first change's patches go first, then the second's, each exactly.
eco2-tree:
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)
	cp -r $(ECO_SOURCES) $(ECO2_TREE)/
	for patch in $(ECO2_PATCHES); do \
		patch -d $(ECO2_TREE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(ECO2_TREE) && python3 tests/unit/gen_demod.py
	cd $(ECO2_TREE) && python3 tests/eco/gen_gain_drop.py --folder $(ECO2_BENCH_OUTPUT) --prefix $(ECO2_BENCH_PREFIX) \
		--lanes $$(python3 -c 'from model import gen_cases; print(gen_cases.rtl_lanes())') $(ECO2_BENCH_COUNTS)

# Renews the kept bench cases from the patched model. Only files of the
# bench's prefix are removed, because tests/cases also holds the locked cases.
eco2-bench-case: eco2-tree
	rm -f $(ECO2_BENCH_CASES)/$(ECO2_BENCH_PREFIX)_*.hex
	cp $(ECO2_TREE)/$(ECO2_BENCH_OUTPUT)/$(ECO2_BENCH_PREFIX)_*.hex $(ECO2_BENCH_CASES)/

# UNIT TESTS
eco2-unit: eco2-tree
	python3 tests/eco/check_base_cases.py $(ECO_CASES) $(ECO2_TREE)/$(ECO_CASES)
	status=0; \
	kept=$$(cd $(ECO2_BENCH_CASES) && ls $(ECO2_BENCH_PREFIX)_*.hex 2> /dev/null); \
	written=$$(cd $(ECO2_TREE)/$(ECO2_BENCH_OUTPUT) && ls); \
	[ -n "$$written" ] && [ "$$kept" = "$$written" ] || status=1; \
	for file in $$written; do cmp -s $(ECO2_BENCH_CASES)/$$file $(ECO2_TREE)/$(ECO2_BENCH_OUTPUT)/$$file || status=1; done; \
	[ $$status = 0 ] || { echo "FAIL $(ECO2_BENCH_CASES)/$(ECO2_BENCH_PREFIX)_* differ from the patched model's cases, renew them with eco2-bench-case"; exit 1; }
	@echo "$(ECO2_BENCH_CASES)/$(ECO2_BENCH_PREFIX)_* equal the patched model's cases"
	$(MAKE) -C $(ECO2_TREE) unit-demod unit-apb_regs unit-apb_regs-verilator

# TOP-LEVEL TEST
# Every value of count bits 4:3 is drawn, and count 0 keeps the base loop.
ECO2_TOP_COUNTS := 0 1 13 16 24 31

eco2-top: eco2-tree
	cd $(ECO2_TREE) && python3 tests/eco/gen_gain_drop.py $(ECO2_TOP_COUNTS)
	cd $(ECO2_TREE) && mkdir -p build/eco_top && $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
		+define+FUNCTIONAL --top-module gain_drop_top_tb -Mdir build/eco_top/verilator \
		$(ECO_TOP_FILES) tests/unit/sg13g2_slgcp_1.sv $(ECO_MEMORIES) > build/eco_top/verilator.log 2>&1 \
		|| { tail -20 build/eco_top/verilator.log; exit 1; }
	cd $(ECO2_TREE) && status=0; for count in $(ECO2_TOP_COUNTS); do \
		$(SIM) $(SIM_FLAGS) $(SIM_CELL_FLAGS) $(SIM_TOP) gain_drop_top_tb +case=gain_drop_$$count \
			$(ECO_TOP_FILES) $(ECO_KIT_CELLS)/sg13g2_udp.v $(ECO_KIT_CELLS)/sg13g2_stdcell.v $(ECO_MEMORIES) \
			> build/eco_top/sim_$$count.log 2>&1 || status=1; \
		build/eco_top/verilator/Vgain_drop_top_tb +case=gain_drop_$$count > build/eco_top/verilator_$$count.log 2>&1 || status=1; \
		grep -h -E '^gain_drop_|^MISS' build/eco_top/sim_$$count.log build/eco_top/verilator_$$count.log; \
		grep -q 'BENCH PASS' build/eco_top/sim_$$count.log && grep -q 'BENCH PASS' build/eco_top/verilator_$$count.log || status=1; \
	done; exit $$status

# Each wrong patch in tests/eco2 must make its test fail on a check, not on
# a build error. The top-level runs take count 16, the first count whose
# drop needs bit 5 of the group. The simulator stops at the first failed
# check of the register test. A bench patch runs sign-off's bench on its
# tree, which must fail a run.
ECO2_BAD_LOGS  := build/eco2/bad_logs
ECO2_BAD_BENCH := build/eco2/bad_bench

eco2-unit-bad:
	rm -rf $(ECO2_BAD_LOGS) && mkdir -p $(ECO2_BAD_LOGS)
	for wrong in tests/eco2/bad_*.patch; do \
		unit=$$(basename $$wrong .patch | sed -E 's/^bad_(demod|apb_regs|top|bench)_.*/\1/'); \
		log=$(ECO2_BAD_LOGS)/$$(basename $$wrong .patch).log; \
		echo "$$wrong against the $$unit test"; \
		if [ $$unit = top ]; then \
			if $(MAKE) -f $(ECO2_MAKEFILE) eco2-top ECO2_TREE=$(ECO2_BAD_TREE) ECO2_PATCHES="$(ECO2_PATCHES) $$wrong" \
				ECO2_TOP_COUNTS=16 > $$log 2>&1; then \
				echo "FAIL $$wrong passes"; exit 1; \
			fi; \
			grep -m 3 '^MISS' $$log || { echo "FAIL $$wrong stopped without a failed check"; tail -5 $$log; exit 1; }; \
		elif [ $$unit = bench ]; then \
			$(MAKE) -f $(ECO2_MAKEFILE) eco2-tree ECO2_TREE=$(ECO2_BAD_TREE) ECO2_PATCHES="$(ECO2_PATCHES) $$wrong" > /dev/null || exit 1; \
			rm -rf $(ECO2_BAD_BENCH) && mkdir -p $(ECO2_BAD_BENCH); \
			python3 eco/layout/tree_design.py $(ECO2_BAD_TREE) $(ECO2_BAD_BENCH)/design.json || exit 1; \
			if signoff run -j $(THREADS) signoff/asmrx_eco2.toml -D eco2=$(ECO2_BAD_BENCH) --only lock,design,bench \
				--out $(ECO2_BAD_BENCH)/signoff > $$log 2>&1; then \
				echo "FAIL $$wrong passes"; exit 1; \
			fi; \
			grep -E '^FAIL +bench ' $$log || { echo "FAIL $$wrong stopped without a failed bench run"; tail -5 $$log; exit 1; }; \
		else \
			$(MAKE) -f $(ECO2_MAKEFILE) eco2-tree ECO2_TREE=$(ECO2_BAD_TREE) ECO2_PATCHES="$(ECO2_PATCHES) $$wrong" > /dev/null || exit 1; \
			if $(MAKE) -C $(ECO2_BAD_TREE) unit-$$unit-verilator > $$log 2>&1; then \
				echo "FAIL $$wrong passes"; exit 1; \
			fi; \
			grep -E '^[0-9]+ cases, [0-9]+ passed, [1-9][0-9]* failed|Assertion failed in apb_regs_tb.check' $$log \
				|| { echo "FAIL $$wrong stopped without a failed check"; tail -5 $$log; exit 1; }; \
		fi; \
	done
