# The main Makefile must include this file after the ECO's make files and
# eco2/eco2.mk, because their variables are expanded here as it is read.
ECO2_BASE_DB := $(ECO_LAYOUT)/eco_2_route.odb
ECO2_LAYOUT  ?= build/eco2/layout
ECO2_STAGE    = ECO2_BASE=$(ECO2_BASE_DB) ECO2_FOUND=$(ECO2_LAYOUT)/found.tcl FLOW_OUT=$(ECO2_LAYOUT) FLOW_SDC=$(FUNC_SDC_144)

.PHONY: eco2-layout eco2-layout-bad eco2-design eco2-spares eco2-symbol-paths eco2-symbol-paths-signoff eco2-equivalence eco2-equivalence-bad

# FOUND NETS AND SPARE COUNT
# The ID read decode is found on the ECO revision's netlist, and the
# spares left on its database are counted before the patch.
$(ECO2_LAYOUT)/found.tcl: $(ECO_LAYOUT)/eco_2_route.v eco2/layout/find_nets.py eco/layout/netlist.py rtl/apb_regs.sv
	mkdir -p $(ECO2_LAYOUT)
	python3 eco2/layout/find_nets.py $< $(ECO_LIBERTY) rtl/apb_regs.sv $@

$(ECO2_LAYOUT)/spares_eco.txt: $(ECO2_BASE_DB) $(ECO2_LAYOUT)/found.tcl eco2/layout/count_spares.tcl
	ECO2_DATABASE=$< ECO2_FOUND=$(ECO2_LAYOUT)/found.tcl ECO2_COUNT=$@ FLOW_SDC=$(FUNC_SDC_144) \
	  $(PNR) $(PNR_FLAGS) eco2/layout/count_spares.tcl > $(ECO2_LAYOUT)/spares_eco.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/spares_eco.log; exit 1; }

$(ECO2_LAYOUT)/spares_eco2.txt: $(ECO2_LAYOUT)/eco2_2_route.odb eco2/layout/count_spares.tcl
	ECO2_DATABASE=$< ECO2_COUNT=$@ ECO2_STATES=$(ECO2_LAYOUT)/spares_eco2.states FLOW_SDC=$(FUNC_SDC_144) \
	  $(PNR) $(PNR_FLAGS) eco2/layout/count_spares.tcl > $(ECO2_LAYOUT)/spares_eco2.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/spares_eco2.log; exit 1; }

eco2-spares: $(ECO2_LAYOUT)/spares_eco.txt $(ECO2_LAYOUT)/spares_eco2.txt
	paste -d' ' $^ | awk '$$1 !~ /^net/'

# PATCH, INCREMENTAL GLOBAL ROUTE
$(ECO2_LAYOUT)/eco2_1_patch.odb: $(ECO2_LAYOUT)/found.tcl eco2/layout/patch.tcl eco2/layout/group_count.tcl | $(ECO2_LAYOUT)/spares_eco.txt
	$(ECO2_STAGE) $(PNR) $(PNR_FLAGS) eco2/layout/patch.tcl > $(ECO2_LAYOUT)/eco2_1_patch.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/eco2_1_patch.log; exit 1; }
	@! grep -E 'STA-03(6[0-9]|7[0-9])|STA-0471|not found' $(ECO2_LAYOUT)/eco2_1_patch.log
	grep -v -E '^(used|net) ' $(ECO2_LAYOUT)/reports/eco2_patch.txt

# DETAILED ROUTE, NETLIST
$(ECO2_LAYOUT)/eco2_2_route.odb: $(ECO2_LAYOUT)/eco2_1_patch.odb eco2/layout/route.tcl
	$(ECO2_STAGE) $(PNR) $(PNR_FLAGS) eco2/layout/route.tcl > $(ECO2_LAYOUT)/eco2_2_route.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/eco2_2_route.log; exit 1; }
	grep -q 'Found 0 net violations' $(ECO2_LAYOUT)/eco2_2_route.log

# SYMBOL TO LOOP PATHS
# Bit by bit at 144 MHz, on the ECO revision and on ECO2, each extracted
# here.
$(ECO2_LAYOUT)/symbol_paths_%.txt: eco2/layout/symbol_paths.tcl
	SYMBOL_DATABASE=$(if $(filter eco,$*),$(ECO2_BASE_DB),$(ECO2_LAYOUT)/eco2_2_route.odb) SYMBOL_REPORT=$@ FLOW_SDC=$(FUNC_SDC_144) \
	  $(PNR) $(PNR_FLAGS) eco2/layout/symbol_paths.tcl > $(ECO2_LAYOUT)/symbol_paths_$*.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/symbol_paths_$*.log; exit 1; }
$(ECO2_LAYOUT)/symbol_paths_eco.txt: $(ECO2_BASE_DB)
$(ECO2_LAYOUT)/symbol_paths_eco2.txt: $(ECO2_LAYOUT)/eco2_2_route.odb

eco2-symbol-paths: $(ECO2_LAYOUT)/symbol_paths_eco.txt $(ECO2_LAYOUT)/symbol_paths_eco2.txt
	paste -d'|' $^

# The same table on the slow parasitics of both revisions' 144 MHz
# sign-off runs, which make signoff has left in build/signoff.
SYMBOL_SIGNOFF_SPEF = build/signoff/$(1)/parasitics/slow_1p08V_125C.spef

eco2-symbol-paths-signoff:
	for revision in eco eco2; do \
	  database=$$([ $$revision = eco ] && echo $(ECO2_BASE_DB) || echo $(ECO2_LAYOUT)/eco2_2_route.odb); \
	  test -s build/signoff/asmrx_$${revision}_144/parasitics/slow_1p08V_125C.spef || { echo "FAIL no sign-off parasitics of asmrx_$${revision}_144"; exit 1; }; \
	  SYMBOL_SPEF=build/signoff/asmrx_$${revision}_144/parasitics/slow_1p08V_125C.spef SYMBOL_DATABASE=$$database \
	    SYMBOL_REPORT=$(ECO2_LAYOUT)/symbol_paths_signoff_$$revision.txt FLOW_SDC=$(FUNC_SDC_144) \
	    $(PNR) $(PNR_FLAGS) eco2/layout/symbol_paths.tcl > $(ECO2_LAYOUT)/symbol_paths_signoff_$$revision.log 2>&1 \
	    || { tail -20 $(ECO2_LAYOUT)/symbol_paths_signoff_$$revision.log; exit 1; }; \
	done
	paste -d'|' $(ECO2_LAYOUT)/symbol_paths_signoff_eco.txt $(ECO2_LAYOUT)/symbol_paths_signoff_eco2.txt

# PATCHED SYNTHESIS
# The same change on the first change's patched synthesis: the middle of
# the equivalence chain and sign-off's synthesized netlist.
$(ECO2_LAYOUT)/found_synth.tcl: $(ECO_LAYOUT)/eco_synth.v eco2/layout/find_nets.py eco/layout/netlist.py rtl/apb_regs.sv
	mkdir -p $(ECO2_LAYOUT)
	python3 eco2/layout/find_nets.py $< $(ECO_LIBERTY) rtl/apb_regs.sv $@

# $(1) output folder, $(2) wrong patch or empty
eco2_synth_patch = mkdir -p $(1) && ECO2_WRONG=$(2) ECO2_SYNTH_BASE=$(ECO_LAYOUT)/eco_synth.v ECO2_FOUND=$(ECO2_LAYOUT)/found_synth.tcl \
	FLOW_OUT=$(1) FLOW_SDC=$(FUNC_SDC) $(PNR) $(PNR_FLAGS) eco2/layout/synth_patch.tcl > $(1)/eco2_synth.log 2>&1 || { tail -20 $(1)/eco2_synth.log; exit 1; }

$(ECO2_LAYOUT)/eco2_synth.v: $(ECO2_LAYOUT)/found_synth.tcl $(ECO_LAYOUT)/eco_synth.v eco2/layout/synth_patch.tcl eco2/layout/group_count.tcl
	$(call eco2_synth_patch,$(ECO2_LAYOUT),)

# GDS
# The ECO revision's merge, on this revision's DEF.
$(ECO2_LAYOUT)/eco2_2_route.gds: $(ECO2_LAYOUT)/eco2_2_route.odb $(ECO_LAYOUT)/eco_2_route.gds
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*' klayout -zz -rd design_name=asmrx -rd in_def=$(ECO2_LAYOUT)/eco2_2_route.def \
	  -rd "in_files=$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO_LAYOUT)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_LAYOUT)/eco2_2_route_gds.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/eco2_2_route_gds.log; exit 1; }

eco2-layout: $(ECO2_LAYOUT)/eco2_2_route.gds $(ECO2_LAYOUT)/eco2_synth.v $(ECO2_LAYOUT)/spares_eco2.txt \
             $(ECO2_LAYOUT)/symbol_paths_eco.txt $(ECO2_LAYOUT)/symbol_paths_eco2.txt

# EQUIVALENCE
# The patched RTL against the ECO2 layout, in the first change's chain:
# the patched tree's own synthesis, then the base synthesis with both
# patches, then the layout.
ECO2_REFERENCE = $(ECO2_TREE)/build/flow/synth
ECO2_RTL_FILES = $$(cd $(ECO2_TREE) && python3 -c 'import json; print(" ".join("$(ECO2_TREE)/" + name for name in json.load(open("design.json"))["files"]))')

$(ECO2_REFERENCE)/asmrx.v: $(RTL_FILES) $(ECO2_PATCHES) $(SYNTH_OUT)/asmrx.v
	$(MAKE) -f $(ECO2_MAKEFILE) eco2-tree
	SYNTH_LIKE=$(abspath $(SYNTH_OUT)/choices.txt) $(MAKE) -C $(ECO2_TREE) synth FLOW=build/flow

ECO2_DESIGN = $(dir $(ECO2_TREE))design.json

$(ECO2_DESIGN): $(ECO2_REFERENCE)/asmrx.v eco/layout/tree_design.py
	python3 eco/layout/tree_design.py $(ECO2_TREE) $@

eco2-design: $(ECO2_DESIGN)

ECO2_CHAIN = EQUIVALENCE_MIDDLE=$(ECO2_LAYOUT)/eco2_synth.v EQUIVALENCE_MIDDLE_STAGES=$(SYNTH_OUT)/stages

eco2-equivalence: $(ECO2_LAYOUT)/eco2_2_route.odb $(ECO2_LAYOUT)/eco2_synth.v $(ECO2_REFERENCE)/asmrx.v
	$(ECO2_CHAIN) $(EQUIVALENCE) $(ECO2_LAYOUT)/equivalence $(ECO2_REFERENCE)/asmrx.v $(ECO2_REFERENCE)/stages $(ECO2_LAYOUT)/eco2_2_route.v $(ECO2_RTL_FILES)

# The chain must fail on the wrong patches that the bench also sees: the
# compare at 32 + N, at 9 + N, and bit 5 of the +8 taken as N[4]. Each is
# built on the middle netlist, where the proof against the right RTL's
# synthesis ends undecided or different and names the gain registers; the
# last is also built in the layout, where the last proof ends different.
ECO2_BAD       := $(ECO2_LAYOUT)/bad
ECO2_WRONG_ALL := group_32 group_9 bit5_n4

eco2-equivalence-bad: $(ECO2_LAYOUT)/found.tcl $(ECO2_LAYOUT)/found_synth.tcl $(ECO2_LAYOUT)/eco2_synth.v $(ECO2_REFERENCE)/asmrx.v
	rm -rf $(ECO2_BAD) && mkdir -p $(ECO2_BAD)
	for wrong in $(ECO2_WRONG_ALL); do \
	  $(call eco2_synth_patch,$(ECO2_BAD)/$$wrong,$$wrong); \
	  ! cmp -s $(ECO2_LAYOUT)/eco2_synth.v $(ECO2_BAD)/$$wrong/eco2_synth.v || exit 1; \
	  if EQUIVALENCE_MIDDLE=$(ECO2_BAD)/$$wrong/eco2_synth.v EQUIVALENCE_MIDDLE_STAGES=$(SYNTH_OUT)/stages \
	    $(EQUIVALENCE) $(ECO2_BAD)/$$wrong/equivalence $(ECO2_REFERENCE)/asmrx.v $(ECO2_REFERENCE)/stages \
	    $(ECO2_LAYOUT)/eco2_2_route.v $(ECO2_RTL_FILES) > $(ECO2_BAD)/$$wrong/equivalence.log 2>&1; then \
	    echo "FAIL the chain passes the wrong patch $$wrong"; exit 1; fi; \
	  $(EQUIVALENCE_POINTS) $(ECO2_BAD)/$$wrong/equivalence/middle.log | cut -c1-240; \
	  $(EQUIVALENCE_POINTS) $(ECO2_BAD)/$$wrong/equivalence/middle.log | grep -q -E 'u_demod\.(gain_drop|proportional_select|integral_select)' \
	    || { echo "FAIL $$wrong: the middle proof names no gain register"; exit 1; }; \
	done
	mkdir -p $(ECO2_BAD)/layout
	ECO2_WRONG=bit5_n4 $(ECO2_STAGE) FLOW_OUT=$(ECO2_BAD)/layout $(PNR) $(PNR_FLAGS) eco2/layout/patch.tcl > $(ECO2_BAD)/layout/eco2_1_patch.log 2>&1
	$(ECO2_STAGE) FLOW_OUT=$(ECO2_BAD)/layout ECO_BASE=$(ECO2_BAD)/layout/eco2_1_patch.odb $(PNR) $(PNR_FLAGS) eco/layout/netlist.tcl > $(ECO2_BAD)/layout/netlist.log 2>&1
	! $(ECO2_CHAIN) $(EQUIVALENCE) $(ECO2_BAD)/layout/equivalence $(ECO2_REFERENCE)/asmrx.v $(ECO2_REFERENCE)/stages \
	  $(ECO2_BAD)/layout/eco_0_base.v $(ECO2_RTL_FILES) > $(ECO2_BAD)/layout/equivalence.log 2>&1
	$(EQUIVALENCE_DIFFERENCE) $(ECO2_BAD)/layout/equivalence/layout.log
	$(EQUIVALENCE_POINTS) $(ECO2_BAD)/layout/equivalence/layout.log | grep -E 'u_demod\.(gain_drop|proportional_select|integral_select)' | cut -c1-240

# The patch must stop rather than add a cell where a group has no spare of
# a kind left: run again on its own result, it finds the snapshot group's
# inverter taken and fails before it changes anything.
eco2-layout-bad: $(ECO2_LAYOUT)/eco2_2_route.odb
	rm -rf $(ECO2_BAD)/again && mkdir -p $(ECO2_BAD)/again
	! ECO2_BASE=$< ECO2_FOUND=$(ECO2_LAYOUT)/found.tcl FLOW_OUT=$(ECO2_BAD)/again FLOW_SDC=$(FUNC_SDC_144) \
	  $(PNR) $(PNR_FLAGS) eco2/layout/patch.tcl > $(ECO2_BAD)/again/eco2_1_patch.log 2>&1
	grep -h 'patch: no free inv_1 spare left in the snapshot group' $(ECO2_BAD)/again/eco2_1_patch.log
	test ! -e $(ECO2_BAD)/again/eco2_1_patch.odb
