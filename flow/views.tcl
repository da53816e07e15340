set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                    RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# The platform's LEF copies come first, because sign-off reads those, and
# the two memories that the platform lacks come from the PDK. Every
# memory's Liberty comes from the PDK, because the platform's copies give
# the read data's capacitance limit in farads against a unit of pF, which
# no net meets.
proc view_file {kind name} {
  set memory [string match RM_* $name]
  set local $::platform/$kind/$name
  if {[file exists $local] && !($memory && $kind eq "lib")} { return $local }
  set library [expr {$memory ? "sg13g2_sram" : "sg13g2_stdcell"}]
  return $::kit/$library/$kind/$name
}

set lef_files [list [view_file lef sg13g2_tech.lef] [view_file lef sg13g2_stdcell.lef]]
foreach master $memory_masters { lappend lef_files [view_file lef $master.lef] }
set slow_libraries [list [view_file lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set typical_libraries [list [view_file lib sg13g2_stdcell_typ_1p20V_25C.lib]]
set fast_libraries [list [view_file lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $memory_masters {
  lappend slow_libraries [view_file lib ${master}_slow_1p08V_125C.lib]
  lappend typical_libraries [view_file lib ${master}_typ_1p20V_25C.lib]
  lappend fast_libraries [view_file lib ${master}_fast_1p32V_m55C.lib]
}
