# FLOORPLAN CHECK
.PHONY: portrait-check-floorplan portrait-check-floorplan-bad

portrait-check-floorplan: $(PORTRAIT_FLOW)/3_3_place.odb
	CHECK_RULES=portrait CHECK_DATABASE=$(PORTRAIT_FLOW)/3_3_place.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

# The check must fail on a spoiled copy, on each of the derivative's own
# rules among the others.
portrait-check-floorplan-bad: $(PORTRAIT_FLOW)/3_3_place.odb
	CHECK_RULES=portrait CHECK_DATABASE=$(PORTRAIT_FLOW)/3_3_place.odb SPOILED_DATABASE=$(PORTRAIT_FLOW)/spoiled.odb \
	  $(PNR) $(PNR_FLAGS) flow/spoil_floorplan.tcl > $(PORTRAIT_FLOW)/spoiled.log 2>&1
	! CHECK_RULES=portrait CHECK_DATABASE=$(PORTRAIT_FLOW)/spoiled.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(PORTRAIT_FLOW)/check_floorplan_bad.log 2>&1
	for key in keepout.footprint trapped.rows trapped.cells macro.u_slot_buffer_1 pins utilization keepout.cells; do grep -E "^FAIL  $$key" $(PORTRAIT_FLOW)/check_floorplan_bad.log || exit 1; done
