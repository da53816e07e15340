ECO_BASE_DB  ?= $(FLOW)/6_final.odb
ECO_LAYOUT   ?= build/eco/layout
ECO_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_STAGE     = ECO_BASE=$(ECO_BASE_DB) ECO_FOUND=$(ECO_LAYOUT)/found.tcl FLOW_OUT=$(ECO_LAYOUT) FLOW_SDC=$(FUNC_SDC_144)

.PHONY: eco-layout eco-design eco-equivalence eco-equivalence-bad

# BASE NETLIST AND FOUND NETS
$(ECO_LAYOUT)/eco_0_base.v: $(ECO_BASE_DB) eco/layout/netlist.tcl flow/load.tcl
	mkdir -p $(ECO_LAYOUT)
	$(ECO_STAGE) $(PNR) $(PNR_FLAGS) eco/layout/netlist.tcl > $(ECO_LAYOUT)/eco_0_base.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_0_base.log; exit 1; }

$(ECO_LAYOUT)/found.tcl: $(ECO_LAYOUT)/eco_0_base.v eco/layout/find_nets.py eco/layout/netlist.py rtl/apb_regs.sv
	python3 eco/layout/find_nets.py $< $(ECO_LIBERTY) rtl/apb_regs.sv $@

# PATCH, INCREMENTAL GLOBAL ROUTE
$(ECO_LAYOUT)/eco_1_patch.odb: $(ECO_LAYOUT)/found.tcl eco/layout/patch.tcl eco/layout/gain_drop.tcl
	$(ECO_STAGE) $(PNR) $(PNR_FLAGS) eco/layout/patch.tcl > $(ECO_LAYOUT)/eco_1_patch.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_1_patch.log; exit 1; }
	@! grep -E 'STA-03(6[0-9]|7[0-9])|STA-0471|not found' $(ECO_LAYOUT)/eco_1_patch.log
	cat $(ECO_LAYOUT)/reports/eco_patch.txt | grep -v '^used'

# DETAILED ROUTE, FILL, NETLIST
$(ECO_LAYOUT)/eco_2_route.odb: $(ECO_LAYOUT)/eco_1_patch.odb eco/layout/route.tcl
	$(ECO_STAGE) $(PNR) $(PNR_FLAGS) eco/layout/route.tcl > $(ECO_LAYOUT)/eco_2_route.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_2_route.log; exit 1; }

# PATCHED SYNTHESIS
# The same patch on the base's synthesized netlist: the reference of the
# sign-off equivalence check, which then compares two netlists of one
# synthesis, as for the base revision.
$(ECO_LAYOUT)/found_synth.tcl: $(SYNTH_OUT)/asmrx.v eco/layout/find_nets.py eco/layout/netlist.py rtl/apb_regs.sv
	mkdir -p $(ECO_LAYOUT)
	python3 eco/layout/find_nets.py $< $(ECO_LIBERTY) rtl/apb_regs.sv $@

$(ECO_LAYOUT)/eco_synth.v: $(ECO_LAYOUT)/found_synth.tcl eco/layout/synth_patch.tcl eco/layout/gain_drop.tcl
	ECO_SYNTH_BASE=$(SYNTH_OUT)/asmrx.v ECO_FOUND=$< FLOW_OUT=$(ECO_LAYOUT) FLOW_SDC=$(FUNC_SDC) \
	  $(PNR) $(PNR_FLAGS) eco/layout/synth_patch.tcl > $(ECO_LAYOUT)/eco_synth.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_synth.log; exit 1; }

# GDS
# The base revision's merge, with a run-time copy of the platform's
# technology file that names the flow's LEF views. The memories' bit-cell
# placeholders are empty in the kit's GDS, which the merge script allows
# through its environment.
$(ECO_LAYOUT)/eco_2_route.gds: $(ECO_LAYOUT)/eco_2_route.odb
	lefs=$$(tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); set ::env(PDK_ROOT) $(PDK_ROOT); source flow/views.tcl; foreach f $$lef_files { puts -nonewline "<lef-files>$$f</lef-files>" }'); \
	sed -e "s#<lef-files></lef-files>#$$lefs#" \
	    -e "s#<map-file>sg13g2.map</map-file>#<map-file>$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map</map-file>#" \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt > $(ECO_LAYOUT)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*' klayout -zz -rd design_name=asmrx -rd in_def=$(ECO_LAYOUT)/eco_2_route.def \
	  -rd "in_files=$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO_LAYOUT)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/eco_2_route_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_2_route_gds.log; exit 1; }

eco-layout: $(ECO_LAYOUT)/eco_2_route.gds $(ECO_LAYOUT)/eco_synth.v

# EQUIVALENCE
# The patched RTL against the ECO layout in proofs that chain: the patched
# tree's own synthesis, then the base synthesis with the same patch, whose
# registers and bank gates are the layout's. The main Makefile must include
# this file after eco/eco.mk, because the prerequisites below name its patch
# list, which make expands as it reads the rule.
ECO_REFERENCE = $(ECO_TREE)/build/flow/synth
ECO_RTL_FILES = $$(cd $(ECO_TREE) && python3 -c 'import json; print(" ".join("$(ECO_TREE)/" + name for name in json.load(open("design.json"))["files"]))')

# The patched tree's synthesis follows the base synthesis's choices, so
# that the demodulator's products and the bank gates are built as in the
# base layout, which the ECO keeps.
$(ECO_REFERENCE)/asmrx.v: $(RTL_FILES) $(ECO_PATCHES) $(SYNTH_OUT)/asmrx.v
	$(MAKE) -f $(ECO_MAKEFILE) eco-tree
	SYNTH_LIKE=$(abspath $(SYNTH_OUT)/choices.txt) $(MAKE) -C $(ECO_TREE) synth FLOW=build/flow

# Sign-off reads the patched tree through a design description of its own.
ECO_DESIGN = $(dir $(ECO_TREE))design.json

$(ECO_DESIGN): $(ECO_REFERENCE)/asmrx.v eco/layout/tree_design.py
	python3 eco/layout/tree_design.py $(ECO_TREE) $@

eco-design: $(ECO_DESIGN)

ECO_CHAIN = EQUIVALENCE_MIDDLE=$(ECO_LAYOUT)/eco_synth.v EQUIVALENCE_MIDDLE_STAGES=$(SYNTH_OUT)/stages

eco-equivalence: $(ECO_LAYOUT)/eco_2_route.odb $(ECO_LAYOUT)/eco_synth.v $(ECO_REFERENCE)/asmrx.v
	$(ECO_CHAIN) $(EQUIVALENCE) $(ECO_LAYOUT)/equivalence $(ECO_REFERENCE)/asmrx.v $(ECO_REFERENCE)/stages $(ECO_LAYOUT)/eco_2_route.v $(ECO_RTL_FILES)

# The check must fail on a patch that takes the gain selects' load in the
# wrong polarity, as a wrong find would give it: in the layout, where the
# last proof finds the difference, and in the patched synthesis, where the
# middle proof fails and names the inverter on the load.
ECO_BAD := $(ECO_LAYOUT)/bad
wrong_select_load = sed -E 's/^set eco_net\(select_load\) \{\{([^ ]+) 1\}.*$$/set eco_net(select_load) {{\1 0}}/'

eco-equivalence-bad: $(ECO_LAYOUT)/found.tcl $(ECO_LAYOUT)/found_synth.tcl $(ECO_LAYOUT)/eco_synth.v $(ECO_REFERENCE)/asmrx.v
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/middle
	$(wrong_select_load) $< > $(ECO_BAD)/found.tcl
	! cmp -s $< $(ECO_BAD)/found.tcl
	$(ECO_STAGE) ECO_FOUND=$(ECO_BAD)/found.tcl FLOW_OUT=$(ECO_BAD) $(PNR) $(PNR_FLAGS) eco/layout/patch.tcl > $(ECO_BAD)/eco_1_patch.log 2>&1
	$(ECO_STAGE) FLOW_OUT=$(ECO_BAD) ECO_BASE=$(ECO_BAD)/eco_1_patch.odb $(PNR) $(PNR_FLAGS) eco/layout/netlist.tcl > $(ECO_BAD)/netlist.log 2>&1
	! $(ECO_CHAIN) $(EQUIVALENCE) $(ECO_BAD)/equivalence $(ECO_REFERENCE)/asmrx.v $(ECO_REFERENCE)/stages $(ECO_BAD)/eco_0_base.v $(ECO_RTL_FILES) > $(ECO_BAD)/equivalence.log 2>&1
	$(EQUIVALENCE_DIFFERENCE) $(ECO_BAD)/equivalence/layout.log
	$(wrong_select_load) $(ECO_LAYOUT)/found_synth.tcl > $(ECO_BAD)/middle/found_synth.tcl
	! cmp -s $(ECO_LAYOUT)/found_synth.tcl $(ECO_BAD)/middle/found_synth.tcl
	ECO_SYNTH_BASE=$(SYNTH_OUT)/asmrx.v ECO_FOUND=$(ECO_BAD)/middle/found_synth.tcl FLOW_OUT=$(ECO_BAD)/middle FLOW_SDC=$(FUNC_SDC) \
	  $(PNR) $(PNR_FLAGS) eco/layout/synth_patch.tcl > $(ECO_BAD)/middle/eco_synth.log 2>&1
	! EQUIVALENCE_MIDDLE=$(ECO_BAD)/middle/eco_synth.v EQUIVALENCE_MIDDLE_STAGES=$(SYNTH_OUT)/stages \
	  $(EQUIVALENCE) $(ECO_BAD)/middle/equivalence $(ECO_REFERENCE)/asmrx.v $(ECO_REFERENCE)/stages $(ECO_LAYOUT)/eco_2_route.v $(ECO_RTL_FILES) > $(ECO_BAD)/middle/equivalence.log 2>&1
	$(EQUIVALENCE_SUSPECT)'eco_cell_invert_select_load ' $(ECO_BAD)/middle/equivalence/middle.log
