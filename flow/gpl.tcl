source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_OUT)/2_4_grid.odb

# CELL CHOICE
# Repair uses plain buffers and inverters. Clock gates, latches and scan
# flops are placed by the RTL and the scan stages alone.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
              sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# GLOBAL PLACEMENT
# Timing-driven at a target density a little above the planned 53%
# utilization, so that the channels between memories keep room for their
# routes.
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1

save_stage 3_1_global_place
