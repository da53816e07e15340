# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                    RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Setup is repaired at the slow corner and hold at the fast one.
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $memory_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# METAL5 STRAPS
# Shared by the floorplan, which lines the memories up with them, and the
# grid. A VDD strap centre lies 3 rows above the core edge and every 14 rows.
set row_height 3.78
set strap_pitch [expr {14 * $row_height}]
set first_vdd_strap [expr {11.34 + 3 * $row_height}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Signals and clocks route on Metal2 to Metal5; Metal1 holds the cells'
# pins and TopMetal1 and TopMetal2 carry no signal.
proc load_stage {checkpoint} {
  read_db $checkpoint
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc save_stage {name} {
  set out $::env(FLOW_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
}
