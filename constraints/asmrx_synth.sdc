# SYNTHESIS CONSTRAINTS
# The functional mode's constraints, with the reset pins, scan_en and
# test_mode timed as inputs at the clock edge. The synthesizer turns a
# register bank's enable into a clock gate only where it can time the
# bank's asynchronous reset to the bank's clock. The functional mode holds
# test_mode, which hands the pin resets to the flops, by case analysis and
# bounds the reset pins by a max-delay exception; under either, every
# enable keeps its hold multiplexer. Layout, sign-off and the views read
# the functional and shift modes' own constraints, so this file changes
# only what synthesis builds, never what is signed off.
set ::synthesis_resets 1
set ::scan_free 1
source [file join [file dirname [info script]] asmrx_func.sdc]
set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode scan_en}]
set_input_delay 0.0 -clock pclk [get_ports presetn]
