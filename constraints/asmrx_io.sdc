# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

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

# SCAN
# Chains 0 to 6 shift on clk and chain 7 on pclk. The budgets apply in both
# modes: in functional mode the scan inputs reach only scan data pins, whose
# checks the scan enable turns off, and the scan outputs are gated low by
# the scan enable.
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

# RESETS
# Both resets are asserted asynchronously and released through a
# synchronizer in their own domain, so the pin only needs a bound on its
# spread to the synchronizer flops (and to every flop through the test
# bypass).
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Configuration, status and events cross between clk and pclk through
# toggle synchronizers and held registers. Each path is bounded to one core
# period so that held data settles before the synchronized toggle enables
# its capture. Hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
