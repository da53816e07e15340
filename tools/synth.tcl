# Arguments: output folder, constraints file, then the RTL sources.
lassign $argv out sdc
set sources [lrange $argv 2 end]
file mkdir $out

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# The slow corner's Liberty, memories last; the LEF views give the wires.
source flow/views.tcl
foreach file $slow_libraries { read_liberty $file }
read_lef -tech [lindex $lef_files 0]
foreach file [lrange $lef_files 1 end] { read_lef -library $file }

# CELL CHOICE
# Scan flops, clock gates and latches are placed by the flow or the RTL
# alone. dfrbp_2 is barred as in the platform.
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*
              sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2
              sg13g2_antennanp sg13g2_dlygate*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# REGISTERS
# Registers keep their RTL names and polarity so that the equivalence and
# sign-off register checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top asmrx -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_memories > $out/memories.rpt
write_netlist $out/asmrx.v
