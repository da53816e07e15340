# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# The mode's file sets crossing_bound, one core period of the grade.
if {![info exists crossing_bound]} {
  error "the mode's constraints set no crossing_bound"
}

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# RESETS
# Both resets are asserted asynchronously and released through a
# synchronizer in their own domain, so the pin only needs a bound on its
# spread to the synchronizer flops, and to every flop through the test
# bypass. Synthesis times the pins as inputs instead (asmrx_synth.sdc).
if {!([info exists ::synthesis_resets] && $::synthesis_resets)} {
  # Bound on the reset pins' spread, in place of an input budget.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
  # No hold check: the pins are asynchronous to both clocks.
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# CLOCK CROSSINGS
# Configuration, status and events cross between clk and pclk through
# toggle synchronizers and held registers. Each path is bounded to one core
# period so that held data settles before the synchronized toggle enables
# its capture. Hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
