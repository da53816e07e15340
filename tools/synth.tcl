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
# Scan flops and latches are placed by the flow or the RTL alone, and
# sg13g2_slgcp_1 is the only clock gate. dfrbp_2 is barred as in the
# platform.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*
              sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2
              sg13g2_antennanp sg13g2_dlygate*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# REGISTERS
# Registers keep their RTL names and polarity so that the equivalence and
# sign-off register checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# Each enable register bank gets an sg13g2_slgcp_1 whose GATE is the bank's
# enable. With a weight on power, a bank is every register of one enable,
# and the tree builder puts a buffer tree behind each gate, which keeps
# every gate within the fanout limit. Synthesis ties SCE low,
# and the scan stage connects it to scan_en. These stay on their unit's
# ungated leaf: the synchronizer and reset-synchronizer flops (which have
# no enable), the carrier loop's gain selects that the ECO steps mid-burst,
# and the configuration registers that the ECO widens or loads together
# with its new field, so that the ECO's flops join them on the same leaf
# with the same enable logic.
set ungated {
  u_reset_sync_core.* u_reset_sync_apb.* *.u_sync_*
  u_demod.proportional_select* u_demod.integral_select*
  u_apb_regs.kp_select* u_apb_regs.ki_select* u_apb_regs.cfg_holding*
  u_apb_regs.u_core_side.cfg_snapshot*
}
set_clock_gating -cells sg13g2_slgcp_1 -except $ungated

# DESIGN
read_rtl -top asmrx -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# A weight on power: 1% of power is worth 5% of area. A synthesis of
# changed RTL (the ECO's) follows the choices of an earlier run, named in
# SYNTH_LIKE, so that its netlist can be proved against that run's layout.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} { set like [list -like $::env(SYNTH_LIKE)] }
synthesize -power 5 {*}$like -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_choices > $out/choices.txt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_memories > $out/memories.rpt
write_netlist $out/asmrx.v
