include tools/tools.mk
include flow/config.mk
-include tests/unit/*.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
# Every tool, sign-off included, runs on at most this many cores. Sign-off
# runs as many rule decks side by side, and with more of them one deck ran
# out of memory on the shared machine.
export THREADS ?= 4

# DESIGN
# The RTL list follows the bench's design description where it exists.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FUNC_SDC  := constraints/asmrx_func.sdc
SHIFT_SDC := constraints/asmrx_shift.sdc
# The layout closes the faster grade, so that one layout signs off at both.
FUNC_SDC_144 := constraints/asmrx_func_144.sdc
# Synthesis reads its own copy of the functional constraints, with the
# resets timed (constraints/asmrx_synth.sdc).
SYNTH_SDC := constraints/asmrx_synth.sdc
SDC_FILES := $(FLOW_SDC_FILES)
SIGNOFF   := signoff/asmrx.toml
SIGNOFF_144 := signoff/asmrx_144.toml

FLOW      ?= build/flow
SYNTH_OUT := $(FLOW)/synth
export FLOW_OUT     := $(FLOW)
export FLOW_SDC     := $(FUNC_SDC_144)
export FLOW_NETLIST := $(SYNTH_OUT)/asmrx.v

.PHONY: lint unit unit-sim bench synth floorplan place cts route final views signoff release extra-drc extra-drc-eco extra-drc-eco2 ci ci-model ci-bench \
        check-floorplan check-floorplan-bad check-views check-views-bad compare-views compare-views-bad grade-timing equivalence early early-144 picture layout-picture clean-flow FORCE

# STAGE INPUTS
# A stage reruns only when the content of its inputs changes: each stage
# hashes its inputs into a file that is rewritten only on a difference.
# $(1) folder, $(2) stage, $(3) inputs
define folder_inputs_rule
$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $(1)
	@new=$$@.new.$$$$$$$$; sha256sum $(3) > $$$$new; cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@
endef
inputs_rule = $(call folder_inputs_rule,$(FLOW),$(1),$(2))

# Settings that reach the scripts through the environment count as inputs.
$(FLOW)/settings.txt: FORCE
	@mkdir -p $(FLOW)
	@new=$@.new.$$$$; echo "DIE_WIDTH=$(DIE_WIDTH)" > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

# Each layout stage runs one script on the checkpoint before it.
# A stage fails on an SDC object that matches nothing.
# $(1) folder, $(2) stage, $(3) script, $(4) other inputs, $(5) settings
define folder_stage
$(eval $(call folder_inputs_rule,$(1),$(2),flow/load.tcl flow/views.tcl $(3) $(SDC_FILES) $(4)))
$(1)/$(2).odb: $(1)/$(2).inputs
	$(5)$(PNR) $(PNR_FLAGS) $(3) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }
	@! grep -E 'STA-03(6[0-9]|7[0-9])|STA-0471|not found' $(1)/$(2).log
endef
layout_stage = $(call folder_stage,$(FLOW),$(1),flow/$(2).tcl,$(3),)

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

# Every unit test in the simulator alone, going on past a failing unit.
# Each fragment adds its simulator target to UNIT_SIM_TARGETS, and a
# fragment that adds none fails the run, so that no unit is left out unseen.
UNIT_NAMES := $(patsubst tests/unit/%.mk,%,$(wildcard tests/unit/*.mk))
unit-sim:
	@missing="$(strip $(foreach name,$(UNIT_NAMES),$(if $(filter unit-$(name) unit-$(name)-sim,$(UNIT_SIM_TARGETS)),,$(name))))"; \
	if [ -n "$$missing" ]; then echo "unit-sim: no simulator target for $$missing"; exit 1; fi
	@$(call run_steps,$(UNIT_SIM_TARGETS),unit-sim)

bench:
	signoff run -j $(THREADS) $(SIGNOFF) --only lock,design,bench

# SYNTHESIS
$(eval $(call inputs_rule,synth,$(RTL_FILES) $(SYNTH_SDC) $(FUNC_SDC) constraints/asmrx_common.sdc $(SYNTH_SCRIPT) flow/views.tcl))
$(SYNTH_OUT)/asmrx.v: $(FLOW)/synth.inputs
	mkdir -p $(SYNTH_OUT)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_OUT) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_OUT)/synth.log

synth: $(SYNTH_OUT)/asmrx.v

# FLOORPLAN: outline and macros, scan flops, pins, power grid
$(eval $(call layout_stage,2_1_floorplan,floorplan,flow/floorplan_common.tcl $(SYNTH_OUT)/asmrx.v $(FLOW)/settings.txt))
$(eval $(call layout_stage,2_2_scan,scan,$(FLOW)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pins,pins,flow/floorplan_common.tcl $(FLOW)/2_2_scan.odb))
$(eval $(call layout_stage,2_4_grid,grid,$(FLOW)/2_3_pins.odb))
floorplan: $(FLOW)/2_4_grid.odb

# PLACEMENT: global placement, scan stitching by location, repair
$(eval $(call layout_stage,3_1_global_place,gpl,$(FLOW)/2_4_grid.odb))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,$(FLOW)/3_1_global_place.odb flow/spares.tcl))
$(eval $(call layout_stage,3_3_place,place,$(FLOW)/3_2_scan_stitch.odb flow/reset_tree.tcl))
place: $(FLOW)/3_3_place.odb

# CLOCK TREE
$(eval $(call layout_stage,4_cts,cts,$(FLOW)/3_3_place.odb flow/clock_lead.tcl flow/read_skew.tcl))
cts: $(FLOW)/4_cts.odb

# ROUTING
$(eval $(call layout_stage,5_route,route,$(FLOW)/4_cts.odb))
route: $(FLOW)/5_route.odb

# FINISHING
# The GDS merge runs in KLayout with a run-time copy of the platform's
# technology file that names this flow's LEF views. The memories' bit-cell
# placeholders are empty in the kit's GDS and are allowed to stay so. The
# merge script reads that pattern from the environment only, and the ECO's
# merge takes it from here too.
$(eval $(call layout_stage,6_final,final,$(FLOW)/5_route.odb))
export GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_.*
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
           $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
           $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds
# $(1) folder
define final_gds
$(1)/6_final.gds: $(1)/6_final.odb
	lefs=$$$$(tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); set ::env(PDK_ROOT) $(PDK_ROOT); source flow/views.tcl; foreach f $$$$lef_files { puts -nonewline "<lef-files>$$$$f</lef-files>" }'); \
	sed -e "s#<lef-files></lef-files>#$$$$lefs#" \
	    -e "s#<map-file>sg13g2.map</map-file>#<map-file>$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map</map-file>#" \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt > $(1)/klayout.lyt
	klayout -zz -rd design_name=asmrx -rd in_def=$(1)/6_final.def -rd "in_files=$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(1)/klayout.lyt -rd out_file=$$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1 || { tail -20 $(1)/6_final_gds.log; exit 1; }
endef
$(eval $(call final_gds,$(FLOW)))
final: $(FLOW)/6_final.gds

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, pin order and one SPEF a corner from a
# revision's final database; the SDC of each mode as the timer reads it; and
# one Liberty model a corner for each mode, functional (asmrx_CORNER.lib)
# and shift (asmrx_shift_CORNER.lib), each written in a session of its own
# from that mode's constraints. Every revision's folder holds the same file
# names, so that integration swaps one folder for another.
VIEWS        := build/views
VIEWS_ECO    := build/views_eco
VIEWS_ECO2   := build/views_eco2
VIEW_CORNERS := slow typ fast
view_files    = $(addprefix $(1)/,asmrx.gds asmrx.lef asmrx.v asmrx.pins \
                  asmrx_func.sdc asmrx_func_144.sdc asmrx_shift.sdc \
                  $(foreach corner,$(VIEW_CORNERS),asmrx_$(corner).spef asmrx_$(corner).lib asmrx_shift_$(corner).lib))

# $(1) views folder, $(2) final database, $(3) final GDS
define hand_off_views
$(1)/asmrx.gds: $(3)
	mkdir -p $(1)
	cp $$< $$@

$(1)/asmrx.lef $(1)/asmrx.v $(1)/asmrx.pins $(foreach corner,$(VIEW_CORNERS),$(1)/asmrx_$(corner).spef) &: \
  $(2) flow/handoff.tcl flow/load.tcl flow/views.tcl
	mkdir -p $(1)
	VIEW_DATABASE=$(2) VIEWS_OUT=$(1) $$(PNR) $$(PNR_FLAGS) flow/handoff.tcl > $(1)/handoff.log 2>&1 || { tail -20 $(1)/handoff.log; exit 1; }

$(1)/asmrx_func.sdc $(1)/asmrx_func_144.sdc $(1)/asmrx_shift.sdc: $(1)/asmrx_%.sdc: $(2) flow/mode_sdc.tcl $$(SDC_FILES)
	mkdir -p $(1)
	VIEW_DATABASE=$(2) FLOW_SDC=constraints/asmrx_$$*.sdc VIEW_SDC=$$@ $$(PNR) $$(PNR_FLAGS) flow/mode_sdc.tcl > $(1)/sdc_$$*.log 2>&1 || { tail -20 $(1)/sdc_$$*.log; exit 1; }
	@! grep -E 'STA-03(6[0-9]|7[0-9])|STA-0471|not found' $(1)/sdc_$$*.log

$(1)/asmrx_model.sdc: $$(FUNC_SDC) constraints/asmrx_common.sdc flow/model_sdc.tcl
	mkdir -p $(1)
	tclsh flow/model_sdc.tcl $$(FUNC_SDC) $$@
	! grep -q set_driving_cell $$@

$(1)/asmrx_shift_model.sdc: constraints/asmrx_shift.sdc constraints/asmrx_common.sdc flow/model_sdc.tcl
	mkdir -p $(1)
	tclsh flow/model_sdc.tcl constraints/asmrx_shift.sdc $$@
	! grep -q set_driving_cell $$@

$(foreach corner,$(VIEW_CORNERS),$(1)/asmrx_$(corner).lib): $(1)/asmrx_%.lib: $(1)/asmrx_%.spef $(1)/asmrx_model.sdc $(2) flow/timing_model.tcl flow/views.tcl
	VIEW_DATABASE=$(2) VIEW_CORNER=$$* VIEW_SDC=$(1)/asmrx_model.sdc VIEW_SPEF=$$< VIEW_LIBERTY=$$@ \
	  $$(PNR) $$(PNR_FLAGS) flow/timing_model.tcl > $(1)/liberty_$$*.log 2>&1 || { tail -20 $(1)/liberty_$$*.log; exit 1; }
	@! grep -E 'STA-03(6[0-9]|7[0-9])|STA-0471|not found' $(1)/liberty_$$*.log
	grep -q 'cell *( *"\?asmrx"\? *)' $$@

$(foreach corner,$(VIEW_CORNERS),$(1)/asmrx_shift_$(corner).lib): $(1)/asmrx_shift_%.lib: $(1)/asmrx_%.spef $(1)/asmrx_shift_model.sdc $(2) flow/timing_model.tcl flow/views.tcl
	VIEW_DATABASE=$(2) VIEW_CORNER=$$* VIEW_MODE=shift VIEW_SDC=$(1)/asmrx_shift_model.sdc VIEW_SPEF=$$< VIEW_LIBERTY=$$@ \
	  $$(PNR) $$(PNR_FLAGS) flow/timing_model.tcl > $(1)/liberty_shift_$$*.log 2>&1 || { tail -20 $(1)/liberty_shift_$$*.log; exit 1; }
	@! grep -E 'STA-03(6[0-9]|7[0-9])|STA-0471|not found' $(1)/liberty_shift_$$*.log
	grep -q 'cell *( *"\?asmrx"\? *)' $$@
	grep -q 'library *( *"\?asmrx_shift_$$*"\? *)' $$@
endef

$(eval $(call hand_off_views,$(VIEWS),$(FLOW)/6_final.odb,$(FLOW)/6_final.gds))
views: $(call view_files,$(VIEWS))

# SPEED GRADE TIMING
# Memory reads, read-data banks, their launch paths and the core reset of
# a layout, on the parasitics that a sign-off run extracted from it, at
# 144 MHz (setup at slow, hold at fast, both modes) and at 120 MHz.
GRADE_OUT  ?= build/grade
GRADE_NAME ?= base
grade_run   = GRADE_DATABASE=$(GRADE_DATABASE) GRADE_SDC=$(1) GRADE_CORNER=$(2) GRADE_SPEF=$(GRADE_PARASITICS)/$(3).spef \
              GRADE_VARS="$(4)" GRADE_REPORT=$(GRADE_OUT)/$(GRADE_NAME)_$(5).txt $(PNR) $(PNR_FLAGS) scripts/grade_timing.tcl \
              > $(GRADE_OUT)/$(GRADE_NAME)_$(5).log 2>&1 || { tail -5 $(GRADE_OUT)/$(GRADE_NAME)_$(5).log; exit 1; }
grade-timing:
	@test -n "$(GRADE_DATABASE)" -a -d "$(GRADE_PARASITICS)" || { echo "grade-timing: give GRADE_DATABASE and GRADE_PARASITICS"; exit 1; }
	mkdir -p $(GRADE_OUT)
	$(call grade_run,$(FUNC_SDC_144),slow,slow_1p08V_125C,,func_144_slow)
	$(call grade_run,$(FUNC_SDC_144),fast,fast_1p32V_m40C,,func_144_fast)
	$(call grade_run,$(SHIFT_SDC),fast,fast_1p32V_m40C,GRADE_PERIOD_NS=6.944,shift_144_fast)
	$(call grade_run,$(FUNC_SDC),slow,slow_1p08V_125C,,func_slow)
	@echo "grade-timing: reports in $(GRADE_OUT)/$(GRADE_NAME)_*.txt"

# CHECKS ON THE PLACED DESIGN
check-floorplan: $(FLOW)/3_3_place.odb
	CHECK_DATABASE=$(FLOW)/3_3_place.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

# The check must fail on a spoiled copy of the placed design.
check-floorplan-bad: $(FLOW)/3_3_place.odb
	CHECK_DATABASE=$(FLOW)/3_3_place.odb SPOILED_DATABASE=$(FLOW)/spoiled.odb $(PNR) $(PNR_FLAGS) flow/spoil_floorplan.tcl > $(FLOW)/spoiled.log 2>&1
	! CHECK_DATABASE=$(FLOW)/spoiled.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_bad.log 2>&1
	for key in macro.u_slot_buffer_1 keepout.cells pins utilization; do grep -E "^FAIL  $$key" $(FLOW)/check_floorplan_bad.log || exit 1; done

equivalence: $(FLOW)/3_3_place.odb $(SYNTH_OUT)/asmrx.v
	$(EQUIVALENCE) $(FLOW)/equivalence $(SYNTH_OUT)/asmrx.v $(SYNTH_OUT)/stages $(FLOW)/3_3_place.v $(RTL_FILES)

early: $(FLOW)/3_3_place.odb
	signoff run -j $(THREADS) $(SIGNOFF) --early $(FLOW)/3_3_place.def

early-144: $(FLOW)/3_3_place.odb
	signoff run -j $(THREADS) $(SIGNOFF_144) --early $(FLOW)/3_3_place.def

picture: $(FLOW)/3_3_place.odb
	PICTURE_DEF=$(FLOW)/3_3_place.def PICTURE_PNG=$(abspath $(FLOW))/3_3_place.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# STEPS
# Runs each target of $(1) in its own make call and goes on past a failure,
# so that one run reports every step. It prints the failed steps, closes on
# a line of counts named $(2), and fails if any step failed. $(3) are
# settings for every step.
run_steps = passed=0; failed=0; failures=""; \
	for step in $(1); do \
	  echo "=== $$step"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step $(3); then \
	    echo "--- $$step passed in $$((SECONDS - start)) s"; passed=$$((passed + 1)); \
	  else \
	    echo "--- $$step FAILED in $$((SECONDS - start)) s"; failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$(2): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# CONTINUOUS INTEGRATION
# What .ci/run runs once the packages are installed: the model tests, the
# unit tests in the simulator, the bench with its coverage and mutants, the
# flow through placement with its checks, the gate-level checks on the
# placed netlist and the clock tree, and the portrait derivative's placement
# with its floorplan check and early run at 120 MHz.
CI_STEPS := ci-model unit-sim ci-bench place check-floorplan check-floorplan-bad equivalence early early-144 gate gate-bad \
            portrait-place portrait-check-floorplan portrait-check-floorplan-bad portrait-early

ci-model:
	python3 -m pytest -q tests/model

ci-bench:
	signoff run -j $(THREADS) $(SIGNOFF) --only lock,design,bench,coverage,mutants

ci:
	@mkdir -p build
	@$(call run_steps,$(CI_STEPS),ci,GATE_STITCHED=$(FLOW)/3_3_place.v)

# SIGN-OFF
# The whole level from an empty build: layout and views, sign-off of the
# base, the ECO's tests, layout and sign-off, and the project's own checks.
# The ECO's tests come first because each rebuilds the patched tree, which
# the ECO's synthesis then keeps. The cone check reads the base synthesis,
# which is this checkout's.
SIGNOFF_ECO      := signoff/asmrx_eco.toml
SIGNOFF_ECO_144  := signoff/asmrx_eco_144.toml
SIGNOFF_ECO2     := signoff/asmrx_eco2.toml
SIGNOFF_ECO2_144 := signoff/asmrx_eco2_144.toml
SIGNOFF_STEPS := signoff-base-grades check-floorplan check-views-bad check-liberty check-liberty-eco check-liberty-eco2 check-liberty-bad \
                 gate-scan gate-xcheck gate-skew \
                 eco-unit eco-top eco-cones eco-layout eco-equivalence eco-equivalence-bad gate-eco gate-eco-gain \
                 gate-eco-gain-bad signoff-eco-grades \
                 eco2-unit eco2-top eco2-unit-bad eco2-layout eco2-layout-bad eco2-equivalence eco2-equivalence-bad gate-eco2 gate-eco2-gain \
                 gate-eco2-gain-bad signoff-eco2-grades eco2-symbol-paths-signoff \
                 portrait-check-floorplan portrait-check-floorplan-bad check-liberty-portrait portrait-equivalence portrait-equivalence-bad \
                 gate-portrait gate-portrait-gain gate-portrait-gain-bad signoff-portrait-grades portrait-grade-timing \
                 compare-views-1-4 compare-views-1-4-bad

signoff-base:
	signoff run -j $(THREADS) $(SIGNOFF) $(SIGNOFF_FLAGS)

signoff-base-144:
	signoff run -j $(THREADS) $(SIGNOFF_144) $(SIGNOFF_FLAGS)

# Both grades of a revision side by side, each at THREADS.
signoff-base-grades:
	$(MAKE) --no-print-directory -j2 --output-sync=target signoff-base signoff-base-144

signoff:
	rm -rf $(FLOW) $(VIEWS) $(VIEWS_ECO) $(VIEWS_ECO2) $(VIEW_PINS) $(VIEWS_BAD) build/eco build/eco2 build/gate $(PORTRAIT_FLOW) $(VIEWS_PORTRAIT)
	$(MAKE) --no-print-directory final views
	@$(call run_steps,$(SIGNOFF_STEPS),signoff,ECO_CONE_NETLIST=$(SYNTH_OUT)/asmrx.v)

# RELEASE
# The same run with sign-off's release bars on both revisions.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The kit's extra DRC rules, once on each revision's GDS, in folders of
# their own.
EXTRA_DRC := signoff/asmrx_drc.toml
extra-drc: $(FLOW)/6_final.gds
	signoff run -j $(THREADS) $(EXTRA_DRC) --only drc --out build/signoff/extra_drc_base

clean-flow:
	rm -rf $(FLOW) $(VIEWS) $(VIEWS_ECO) $(VIEWS_ECO2) $(VIEW_PINS) $(VIEWS_BAD) $(PORTRAIT_FLOW) $(VIEWS_PORTRAIT)

# GATE-LEVEL CHECKS
# The stitched netlist is the final one, and the clock arrival check reads
# the clock tree stage, which make builds ahead of it.
GATE_STITCHED      ?= $(FLOW)/6_final.v
GATE_TREE_DATABASE := $(FLOW)/4_cts.odb
include tests/gate/gate.mk
include tests/power/power.mk
gate: gate-skew
gate-skew: $(GATE_TREE_DATABASE)

include tests/model/model.mk
include tests/views/views.mk

# ECO
# The patched tree holds no eco/ folder, so its copy of this file reads the
# ECO's make files only where they exist.
-include eco/eco.mk
-include eco/layout/layout.mk
-include eco2/eco2.mk
-include eco2/layout/layout.mk
-include portrait/portrait.mk
-include portrait/checks.mk
-include portrait/gate.mk

# The README's picture of the final layout: memories, logic cells, the
# keep-out, the pins and the spare groups, drawn in KLayout from ECO2's
# DEF, whose spares are marked as used or left.
layout-picture: $(ECO2_LAYOUT)/spares_eco2.txt flow/layout_picture.py
	lefs=$$(tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); set ::env(PDK_ROOT) $(PDK_ROOT); source flow/views.tcl; puts $$lef_files'); \
	$${PYTHON_EXE:-python3} flow/layout_picture.py --spares $(ECO2_LAYOUT)/spares_eco2.states $(ECO2_LAYOUT)/eco2_2_route.def $(ECO2_LAYOUT)/eco2_2_route.png $$lefs
	cp $(ECO2_LAYOUT)/eco2_2_route.png runs/asmrx_layout.png

# The ECO's sign-off reads the patched tree's design description and
# synthesis, and the ECO layout.
signoff-eco: eco-design eco-layout
	signoff run -j $(THREADS) $(SIGNOFF_ECO) $(SIGNOFF_FLAGS)

signoff-eco-144: eco-design eco-layout
	signoff run -j $(THREADS) $(SIGNOFF_ECO_144) $(SIGNOFF_FLAGS)

signoff-eco-grades: eco-design eco-layout
	$(MAKE) --no-print-directory -j2 --output-sync=target signoff-eco signoff-eco-144

extra-drc-eco: $(ECO_LAYOUT)/eco_2_route.gds
	signoff run -j $(THREADS) $(EXTRA_DRC) -D layout=$(ECO_LAYOUT)/eco_2_route --only drc --out build/signoff/extra_drc_eco

# ECO2's sign-off reads its patched tree, the base synthesis with both
# patches, and the ECO2 layout.
signoff-eco2: eco2-design eco2-layout
	signoff run -j $(THREADS) $(SIGNOFF_ECO2) $(SIGNOFF_FLAGS)

signoff-eco2-144: eco2-design eco2-layout
	signoff run -j $(THREADS) $(SIGNOFF_ECO2_144) $(SIGNOFF_FLAGS)

signoff-eco2-grades: eco2-design eco2-layout
	$(MAKE) --no-print-directory -j2 --output-sync=target signoff-eco2 signoff-eco2-144

extra-drc-eco2: $(ECO2_LAYOUT)/eco2_2_route.gds
	signoff run -j $(THREADS) $(EXTRA_DRC) -D layout=$(ECO2_LAYOUT)/eco2_2_route --only drc --out build/signoff/extra_drc_eco2

# ECO VIEWS
# The ECO revision's views come from its routed database, and its pins must
# stay the base revision's, so that the chip can take either one.
VIEW_PINS := build/views_pins.txt
VIEWS_BAD := build/views_bad

ifdef ECO_LAYOUT
$(eval $(call hand_off_views,$(VIEWS_ECO),$(ECO_LAYOUT)/eco_2_route.odb,$(ECO_LAYOUT)/eco_2_route.gds))
$(eval $(call hand_off_views,$(VIEWS_ECO2),$(ECO2_LAYOUT)/eco2_2_route.odb,$(ECO2_LAYOUT)/eco2_2_route.gds))
views: $(call view_files,$(VIEWS_ECO)) $(call view_files,$(VIEWS_ECO2)) $(VIEW_PINS)

# Each revision's pins and abstract against the base's.
$(VIEW_PINS): $(foreach folder,$(VIEWS) $(VIEWS_ECO) $(VIEWS_ECO2),$(folder)/asmrx.pins $(folder)/asmrx.lef) scripts/compare_pins.py
	python3 scripts/compare_pins.py $(VIEWS) $(VIEWS_ECO) | tee $@.new
	python3 scripts/compare_pins.py $(VIEWS) $(VIEWS_ECO2) | tee -a $@.new
	mv $@.new $@

check-views: $(VIEW_PINS)

# The comparison must fail on a copy of the ECO views with slot_strobe
# moved 2 um along the north edge in the abstract and m_axis_tlast on
# another layer in the pin order, and name exactly those two pins.
check-views-bad: $(foreach folder,$(VIEWS) $(VIEWS_ECO),$(folder)/asmrx.pins $(folder)/asmrx.lef)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	awk '/^ *PIN slot_strobe$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 2); $$4 = sprintf("%.3f", $$4 + 2); pin = 0 } { print }' \
	  $(VIEWS_ECO)/asmrx.lef > $(VIEWS_BAD)/asmrx.lef
	sed -E 's/^(south [0-9]+ m_axis_tlast) Metal2 /\1 Metal4 /' $(VIEWS_ECO)/asmrx.pins > $(VIEWS_BAD)/asmrx.pins
	! cmp -s $(VIEWS_ECO)/asmrx.lef $(VIEWS_BAD)/asmrx.lef
	! cmp -s $(VIEWS_ECO)/asmrx.pins $(VIEWS_BAD)/asmrx.pins
	! python3 scripts/compare_pins.py $(VIEWS) $(VIEWS_BAD) > $(VIEWS_BAD)/compare.log 2>&1
	cat $(VIEWS_BAD)/compare.log
	grep -q -E '^FAIL asmrx\.lef slot_strobe: shapes Metal2 [0-9. ]+ only in $(VIEWS), Metal2 [0-9. ]+ only in $(VIEWS_BAD)$$' $(VIEWS_BAD)/compare.log
	grep -q -E '^FAIL asmrx\.pins m_axis_tlast: south [0-9]+ Metal2 [0-9. ]+ in $(VIEWS), south [0-9]+ Metal4 [0-9. ]+ in $(VIEWS_BAD)$$' $(VIEWS_BAD)/compare.log
	grep -q -E '^pins: 2 differences ' $(VIEWS_BAD)/compare.log

# VIEWS AGAINST AN EARLIER BUILD
# Both revisions' views against those in VIEWS_BEFORE, a build folder with
# views and views_eco. GDS is compared by layout content, because every
# stream holds the time at which it was written.
compare-views:
	@test -n "$(VIEWS_BEFORE)" || { echo "compare-views: name the earlier build in VIEWS_BEFORE"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/compare_views.py $(VIEWS_BEFORE)/views $(VIEWS)
	$${PYTHON_EXE:-python3} scripts/compare_views.py $(VIEWS_BEFORE)/views_eco $(VIEWS_ECO)

# The comparison must fail on two different layouts, the base views
# against the ECO views.
compare-views-bad:
	! $${PYTHON_EXE:-python3} scripts/compare_views.py $(VIEWS) $(VIEWS_ECO) > build/compare_views_bad.log
	cat build/compare_views_bad.log
	grep -q -E '^DIFFERS asmrx\.gds \(layout content\)$$' build/compare_views_bad.log
	grep -q -E '^DIFFERS asmrx\.v ' build/compare_views_bad.log
endif
