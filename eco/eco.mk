ECO_MAKEFILE  := $(lastword $(MAKEFILE_LIST))
ECO_TREE      := build/eco/tree
ECO_BAD_TREE  := build/eco/bad
ECO_BASE_TREE := build/eco/base
ECO_PATCHES   := eco/rtl.patch eco/model.patch eco/test.patch
ECO_SOURCES   := Makefile design.json constraints flow model rtl scripts signoff tb tests tools
ECO_CASES     := tests/cases/unit_demod/cases.txt

.PHONY: eco-tree eco-unit eco-unit-bad eco-synth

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

# Each wrong patch in tests/eco must make its unit's test fail on a check,
# not on a build error. The simulator stops at the first failed check of
# the register test.
eco-unit-bad:
	for wrong in tests/eco/bad_*.patch; do \
		unit=$$(basename $$wrong .patch | sed -E 's/^bad_(demod|apb_regs)_.*/\1/'); \
		$(MAKE) --no-print-directory -f $(ECO_MAKEFILE) eco-tree ECO_TREE=$(ECO_BAD_TREE) ECO_PATCHES="$(ECO_PATCHES) $$wrong" > /dev/null || exit 1; \
		echo "$$wrong against unit-$$unit-verilator"; \
		if $(MAKE) -C $(ECO_BAD_TREE) unit-$$unit-verilator > $(ECO_BAD_TREE)/unit.log 2>&1; then \
			echo "FAIL $$wrong passes"; exit 1; \
		fi; \
		grep -E '^[0-9]+ cases, [0-9]+ passed, [1-9][0-9]* failed|Assertion failed in apb_regs_tb.check' $(ECO_BAD_TREE)/unit.log \
			|| { echo "FAIL $$wrong stopped without a failed check"; tail -5 $(ECO_BAD_TREE)/unit.log; exit 1; }; \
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
