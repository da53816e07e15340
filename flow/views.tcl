# LEF and Liberty views
# The platform's copies come first, because sign-off reads those; the two
# memories that the platform lacks come from the PDK.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                    RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

proc view_file {kind name} {
  set local $::platform/$kind/$name
  if {[file exists $local]} { return $local }
  set library [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
  return $::kit/$library/$kind/$name
}

set lef_files [list [view_file lef sg13g2_tech.lef] [view_file lef sg13g2_stdcell.lef]]
foreach master $memory_masters { lappend lef_files [view_file lef $master.lef] }
set slow_libraries [list [view_file lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set fast_libraries [list [view_file lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $memory_masters {
  lappend slow_libraries [view_file lib ${master}_slow_1p08V_125C.lib]
  lappend fast_libraries [view_file lib ${master}_fast_1p32V_m55C.lib]
}
