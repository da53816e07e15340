kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # ceiling: twice the specified size of about 30,000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.944           # every crossing within one core clock period of this grade

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.944              # 144 MHz grade at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0               # APB, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "s_axis_*"              # adjacent channelizer
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "slot_strobe"           # timing unit across the die
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]                       # mean cycles of one attempt against 7,200 + 28,800 / lanes
figure = "attempt_cycles_to_limit"
value = "bench_attempt_cycles / (7200 + 28800 / bench_search_lanes)"
max = 1.0

[[goal]]
figure = "bench_search_lanes"
min = 12
max = 24

# OUTLINE
[[goal]]                       # 53% utilization of the core less the keep-out, frozen RTL
figure = "die_area_um2"
max = 4058000
