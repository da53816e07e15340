# SETTINGS
# The derivative starts from the flight netlist that ECO2's chain proves.
# Only its floorplan and pins have scripts of their own, and every other
# stage runs the landscape layout's script on this folder.
PORTRAIT_FLOW    ?= build/portrait
PORTRAIT_NETLIST := $(ECO2_LAYOUT)/eco2_synth.v

# Die width in um; the height is one and a half times it.
PORTRAIT_DIE_WIDTH ?= 1616
PORTRAIT_STAGE   := FLOW_OUT=$(PORTRAIT_FLOW) FLOW_NETLIST=$(PORTRAIT_NETLIST) PORTRAIT_DIE_WIDTH=$(PORTRAIT_DIE_WIDTH)

.PHONY: portrait-floorplan portrait-place portrait-cts portrait-route portrait-final portrait-picture views-portrait check-liberty-portrait \
        signoff-portrait signoff-portrait-144 signoff-portrait-grades portrait-early portrait-early-144 extra-drc-portrait portrait-grade-timing

# STAGES
$(PORTRAIT_FLOW)/settings.txt: FORCE
	@mkdir -p $(PORTRAIT_FLOW)
	@new=$@.new.$$$$; echo "PORTRAIT_DIE_WIDTH=$(PORTRAIT_DIE_WIDTH)" > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

# $(1) stage, $(2) script, $(3) other inputs
portrait_stage = $(call folder_stage,$(PORTRAIT_FLOW),$(1),$(2),$(3),$(PORTRAIT_STAGE) )

$(eval $(call portrait_stage,2_1_floorplan,portrait/floorplan.tcl,flow/floorplan_common.tcl $(PORTRAIT_NETLIST) $(PORTRAIT_FLOW)/settings.txt))
$(eval $(call portrait_stage,2_2_scan,flow/scan.tcl,$(PORTRAIT_FLOW)/2_1_floorplan.odb))
$(eval $(call portrait_stage,2_3_pins,portrait/pins.tcl,flow/floorplan_common.tcl $(PORTRAIT_FLOW)/2_2_scan.odb))
$(eval $(call portrait_stage,2_4_grid,flow/grid.tcl,$(PORTRAIT_FLOW)/2_3_pins.odb))
portrait-floorplan: $(PORTRAIT_FLOW)/2_4_grid.odb

$(eval $(call portrait_stage,3_1_global_place,flow/gpl.tcl,$(PORTRAIT_FLOW)/2_4_grid.odb))
$(eval $(call portrait_stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(PORTRAIT_FLOW)/3_1_global_place.odb flow/spares.tcl))
$(eval $(call portrait_stage,3_3_place,flow/place.tcl,$(PORTRAIT_FLOW)/3_2_scan_stitch.odb flow/reset_tree.tcl))
portrait-place: $(PORTRAIT_FLOW)/3_3_place.odb

$(eval $(call portrait_stage,4_cts,flow/cts.tcl,$(PORTRAIT_FLOW)/3_3_place.odb flow/clock_lead.tcl flow/read_skew.tcl))
portrait-cts: $(PORTRAIT_FLOW)/4_cts.odb

$(eval $(call portrait_stage,5_route,flow/route.tcl,$(PORTRAIT_FLOW)/4_cts.odb))
portrait-route: $(PORTRAIT_FLOW)/5_route.odb

$(eval $(call portrait_stage,6_final,flow/final.tcl,$(PORTRAIT_FLOW)/5_route.odb))
$(eval $(call final_gds,$(PORTRAIT_FLOW)))
portrait-final: $(PORTRAIT_FLOW)/6_final.gds

portrait-picture: $(PORTRAIT_FLOW)/3_3_place.odb
	PICTURE_DEF=$(PORTRAIT_FLOW)/3_3_place.def PICTURE_PNG=$(abspath $(PORTRAIT_FLOW))/3_3_place.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# VIEWS
# The same file names as the landscape revisions' folders, from the
# derivative's final database, with its own abstract.
VIEWS_PORTRAIT := build/views_portrait
$(eval $(call hand_off_views,$(VIEWS_PORTRAIT),$(PORTRAIT_FLOW)/6_final.odb,$(PORTRAIT_FLOW)/6_final.gds))
views-portrait: $(call view_files,$(VIEWS_PORTRAIT))
views: views-portrait

# The derivative's models against its layout.
check-liberty-portrait:
	$(MAKE) --no-print-directory check-liberty LIBERTY_CHECK_VIEWS=$(VIEWS_PORTRAIT) LIBERTY_CHECK_DATABASE=$(PORTRAIT_FLOW)/6_final.odb

# SIGN-OFF
# The flight function's design description and synthesis come from ECO2's
# folder.
SIGNOFF_PORTRAIT     := signoff/asmrx_portrait.toml
SIGNOFF_PORTRAIT_144 := signoff/asmrx_portrait_144.toml

signoff-portrait: eco2-design portrait-final
	signoff run -j $(THREADS) $(SIGNOFF_PORTRAIT) $(SIGNOFF_FLAGS)

signoff-portrait-144: eco2-design portrait-final
	signoff run -j $(THREADS) $(SIGNOFF_PORTRAIT_144) $(SIGNOFF_FLAGS)

signoff-portrait-grades: eco2-design portrait-final
	$(MAKE) --no-print-directory -j2 --output-sync=target signoff-portrait signoff-portrait-144

portrait-early: eco2-design $(PORTRAIT_FLOW)/3_3_place.odb
	signoff run -j $(THREADS) $(SIGNOFF_PORTRAIT) --early $(PORTRAIT_FLOW)/3_3_place.def

portrait-early-144: eco2-design $(PORTRAIT_FLOW)/3_3_place.odb
	signoff run -j $(THREADS) $(SIGNOFF_PORTRAIT_144) --early $(PORTRAIT_FLOW)/3_3_place.def

extra-drc-portrait: $(PORTRAIT_FLOW)/6_final.gds
	signoff run -j $(THREADS) $(EXTRA_DRC) -D layout=$(PORTRAIT_FLOW)/6_final --only drc --out build/signoff/extra_drc_portrait

# Memory reads, read-data banks and their scan-data hold, on the
# parasitics of the 144 MHz sign-off run that make signoff leaves.
portrait-grade-timing:
	test -s build/signoff/asmrx_portrait_144/parasitics/slow_1p08V_125C.spef || { echo "FAIL no sign-off parasitics of asmrx_portrait_144"; exit 1; }
	$(MAKE) --no-print-directory grade-timing GRADE_DATABASE=$(PORTRAIT_FLOW)/6_final.odb \
	  GRADE_PARASITICS=build/signoff/asmrx_portrait_144/parasitics GRADE_NAME=portrait
