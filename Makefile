include tools/tools.mk
include flow/config.mk
-include tests/unit/*.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export THREADS ?= 4

# DESIGN
# The RTL list follows the bench's design description where it exists.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FUNC_SDC  := constraints/asmrx_func.sdc
SHIFT_SDC := constraints/asmrx_shift.sdc
SDC_FILES := $(FLOW_SDC_FILES)
SIGNOFF   := signoff/asmrx.toml

FLOW      ?= build/flow
SYNTH_OUT := $(FLOW)/synth
export FLOW_OUT     := $(FLOW)
export FLOW_SDC     := $(FUNC_SDC)
export FLOW_NETLIST := $(SYNTH_OUT)/asmrx.v

.PHONY: lint unit bench synth floorplan place cts route final views signoff ci-flow \
        check-floorplan check-floorplan-bad equivalence early picture clean-flow FORCE

# STAGE INPUTS
# A stage reruns only when the content of its inputs changes: each stage
# hashes its inputs into a file that is rewritten only on a difference.
define inputs_rule
$(FLOW)/$(1).inputs: $(2) FORCE
	@mkdir -p $(FLOW)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# Settings that reach the scripts through the environment count as inputs.
$(FLOW)/settings.txt: FORCE
	@mkdir -p $(FLOW)
	@echo "DIE_WIDTH=$(DIE_WIDTH)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Each layout stage runs one script of flow/ on the checkpoint before it.
# A stage fails on an SDC object that matches nothing.
define layout_stage
$(eval $(call inputs_rule,$(1),flow/load.tcl flow/$(2).tcl $(SDC_FILES) $(3)))
$(FLOW)/$(1).odb: $(FLOW)/$(1).inputs
	$(PNR) $(PNR_FLAGS) flow/$(2).tcl > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; exit 1; }
	@! grep -E 'STA-03(6[0-9]|7[0-9])|STA-0471|not found' $(FLOW)/$(1).log
endef

# LINT, UNIT TESTS, BENCH
# Warnings are printed and counted; errors fail the target.
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lint:
	mkdir -p build/lint
	$(VERILATOR) --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME +define+FUNCTIONAL --top-module asmrx \
	  $(RTL_FILES) tests/unit/sg13g2_slgcp_1.sv $(wildcard $(SRAM_MODELS)/RM_IHPSG13_*_c2_bm_bist.v) \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  2>&1 | tee build/lint/lint.log
	@echo "lint: $$(grep -c '^%Warning' build/lint/lint.log) warnings"

# Each fragment in tests/unit defines unit-NAME for its own unit.
unit: $(patsubst tests/unit/%.mk,unit-%,$(wildcard tests/unit/*.mk))

bench:
	signoff run $(SIGNOFF) --only lock,design,bench

# SYNTHESIS
$(eval $(call inputs_rule,synth,$(RTL_FILES) $(FUNC_SDC) constraints/asmrx_common.sdc $(SYNTH_SCRIPT)))
$(SYNTH_OUT)/asmrx.v: $(FLOW)/synth.inputs
	mkdir -p $(SYNTH_OUT)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_OUT) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_OUT)/synth.log

synth: $(SYNTH_OUT)/asmrx.v

# FLOORPLAN: outline and macros, scan flops, pins, power grid
$(eval $(call layout_stage,2_1_floorplan,floorplan,$(SYNTH_OUT)/asmrx.v $(FLOW)/settings.txt))
$(eval $(call layout_stage,2_2_scan,scan,$(FLOW)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pins,pins,$(FLOW)/2_2_scan.odb))
$(eval $(call layout_stage,2_4_grid,grid,$(FLOW)/2_3_pins.odb))
floorplan: $(FLOW)/2_4_grid.odb

# PLACEMENT: global placement, scan stitching by location, repair
$(eval $(call layout_stage,3_1_global_place,gpl,$(FLOW)/2_4_grid.odb))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,$(FLOW)/3_1_global_place.odb flow/spares.tcl))
$(eval $(call layout_stage,3_3_place,place,$(FLOW)/3_2_scan_stitch.odb))
place: $(FLOW)/3_3_place.odb

# CLOCK TREE
$(eval $(call layout_stage,4_cts,cts,$(FLOW)/3_3_place.odb))
cts: $(FLOW)/4_cts.odb

# ROUTING
$(eval $(call layout_stage,5_route,route,$(FLOW)/4_cts.odb))
route: $(FLOW)/5_route.odb

# FINISHING
# The GDS merge runs in KLayout with a run-time copy of the platform's
# technology file that names this flow's LEF views. The memories' bit-cell
# placeholders are empty in the kit's GDS and are allowed to stay so.
$(eval $(call layout_stage,6_final,final,$(FLOW)/5_route.odb))
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
           $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
           $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds
$(FLOW)/6_final.gds: $(FLOW)/6_final.odb
	lefs=$$(tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); set ::env(PDK_ROOT) $(PDK_ROOT); source flow/views.tcl; foreach f $$lef_files { puts -nonewline "<lef-files>$$f</lef-files>" }'); \
	sed -e "s#<lef-files></lef-files>#$$lefs#" \
	    -e "s#<map-file>sg13g2.map</map-file>#<map-file>$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map</map-file>#" \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt > $(FLOW)/klayout.lyt
	klayout -zz -rd design_name=asmrx -rd in_def=$(FLOW)/6_final.def -rd "in_files=$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(FLOW)/klayout.lyt -rd out_file=$@ \
	  -rd "allow_empty=RM_IHPSG13_[12]P_BITKIT_16x2_.*" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/6_final_gds.log 2>&1 || { tail -20 $(FLOW)/6_final_gds.log; exit 1; }
final: $(FLOW)/6_final.gds

# LATER STAGES
views:
	@echo "the $@ stage has no script yet"; exit 1

# CHECKS ON THE PLACED DESIGN
check-floorplan: $(FLOW)/3_3_place.odb
	CHECK_DATABASE=$(FLOW)/3_3_place.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

# The check must fail on a spoiled copy of the placed design.
check-floorplan-bad: $(FLOW)/3_3_place.odb
	CHECK_DATABASE=$(FLOW)/3_3_place.odb SPOILED_DATABASE=$(FLOW)/spoiled.odb $(PNR) $(PNR_FLAGS) flow/spoil_floorplan.tcl > $(FLOW)/spoiled.log 2>&1
	! CHECK_DATABASE=$(FLOW)/spoiled.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_bad.log 2>&1
	grep -E '^FAIL  (macro|keepout.cells|pins)' $(FLOW)/check_floorplan_bad.log

equivalence: $(FLOW)/3_3_place.odb $(SYNTH_OUT)/asmrx.v
	$(EQUIVALENCE) $(FLOW)/equivalence $(SYNTH_OUT)/asmrx.v $(SYNTH_OUT)/stages $(FLOW)/3_3_place.v $(RTL_FILES)

early: $(FLOW)/3_3_place.odb
	signoff run $(SIGNOFF) --early $(FLOW)/3_3_place.def

picture: $(FLOW)/3_3_place.odb
	PICTURE_DEF=$(FLOW)/3_3_place.def PICTURE_PNG=$(abspath $(FLOW))/3_3_place.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

ci-flow: place check-floorplan check-floorplan-bad equivalence early

signoff:
	signoff run $(SIGNOFF)

clean-flow:
	rm -rf $(FLOW)
