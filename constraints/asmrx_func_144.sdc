# GRADE
# The 144 MHz grade. The core clock's period is also the bound on every
# crossing and on the reset pins' spread (asmrx_common.sdc). The 120 MHz
# grade's file, asmrx_func.sdc, differs from this one in these two
# lines alone.
set core_period 6.944
set crossing_bound $core_period

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and test mode low, which closes
# every scan multiplexer and the reset bypass. The layout flow sets
# scan_free to leave both free, so that its repairs also see the hold of
# the shift paths.
if {!([info exists ::scan_free] && $::scan_free)} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] asmrx_common.sdc]

# SAMPLE STREAMS
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid[*]}]
set_input_delay {*}$core_clock -max 3.3 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 3.3 [get_ports {s_axis_tready[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {s_axis_tready[*]}]

# SLOT STROBE
set_input_delay {*}$core_clock -max 4.5 [get_ports slot_strobe]
set_input_delay {*}$core_clock -min 0.0 [get_ports slot_strobe]

# MESSAGES
set message_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 4.2 $message_outputs
set_output_delay {*}$core_clock -min 0.0 $message_outputs
set_input_delay {*}$core_clock -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
