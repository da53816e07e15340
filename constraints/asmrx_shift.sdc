# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# GRADE
# Shift runs on the tester's clock, but every crossing keeps the bound of
# one core period of the grade being signed off: 8.333 ns at 120 MHz, or
# the period that the sign-off configuration gives in GRADE_PERIOD_NS.
if {[info exists ::env(GRADE_PERIOD_NS)]} {
  set crossing_bound $::env(GRADE_PERIOD_NS)
} else {
  set crossing_bound 8.333
}

# MODE
# Shift mode holds the scan enable and test mode high, which opens every
# clock gate, selects the scan inputs and hands the pin resets to the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] asmrx_common.sdc]

# SCAN CHAINS
# Chains 0 to 6 shift on clk and chain 7 on pclk. Functional ports carry no
# budget here: their inputs reach only data pins that the scan enable turns
# away, and the tester does not sample their outputs while shifting.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 10.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# The tester holds the functional inputs still and ignores the functional
# outputs while shifting. Both keep only the crossing bound, so that no
# path from or to them is left untimed.
set functional_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid[*] slot_strobe m_axis_tready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set functional_outputs [get_ports {s_axis_tready[*] m_axis_tdata[*] m_axis_tvalid m_axis_tlast apb_prdata[*] apb_pready apb_pslverr irq}]
set_max_delay -ignore_clock_latency $crossing_bound -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay -ignore_clock_latency $crossing_bound -to $functional_outputs
set_false_path -hold -to $functional_outputs
