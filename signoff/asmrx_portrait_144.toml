include = "signoff/asmrx_144.limits.toml"
design = "$eco2/design.json"

# The flight function's design description and netlist come from ECO2's
# folder, the layout from the derivative's own, and the workload from the
# bench's workload run; each can be pointed elsewhere with -D.
[vars]
eco2 = "build/eco2"
portrait = "build/portrait"
load = "+test=workload +seed=1 +period_ns=6.944"   # plusargs: the bench runs clk at the grade's period

# The synthesized netlist is the flight revision's, the base's with both
# patches, which the portrait layout starts from.
[files]
synth = "$eco2/layout/eco2_synth.v"
def = "$portrait/6_final.def"
gds = "$portrait/6_final.gds"

# MODES
# The 144 MHz grade on the same layout: the functional mode reads the
# grade's own constraints, and shift mode bounds its crossings by the
# grade's core period.
[[mode]]
name = "func"
sdc = ["constraints/asmrx_func_144.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asmrx_shift.sdc"]
vars = { GRADE_PERIOD_NS = "6.944" }

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into eight chains after global placement, with each scan output gated by scan_en; the changes' registers are flops of the flight netlist, swapped and stitched like the rest"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode hands each reset pin straight to every flop of its domain while the tester holds the pin inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_side.cfg_request", "u_apb_regs.u_core_side.status_request", "u_apb_regs.u_core_side.event_toggle", "u_apb_regs.u_core_side.core_running"]
reason = "snapshot and status requests and the three event lines cross to pclk as toggles, the core reset state as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_acknowledge", "u_apb_regs.status_acknowledge", "u_reset_sync_apb.sync"]
reason = "snapshot and status acknowledges cross to clk as toggles, the APB reset state as a level"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_holding", "u_apb_regs.u_core_side.status_holding"]
reason = "held while the request is outstanding and captured at the synchronized acknowledge or request edge; the gain-drop count travels in cfg_holding[35:31]"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the APB registers never insert wait states, so PREADY is tied to 1 (ASMRX interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 15"

# POWER
[power]
workload = "$load"

# POWER GOAL
# At 144 MHz the workload may draw the 120 MHz budget of 27.2 mW scaled
# with frequency, 32.6 mW, at the typical corner.
[[goal]]
figure = "power_mw"
max = 32.6

# DECKS
# The kit's extra rules are left out, as a release of a block over 10,000
# cells leaves them out; on this die they run for over an hour.
[decks]
extra_rules = false
