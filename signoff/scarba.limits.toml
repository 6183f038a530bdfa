# Scarba-ODC sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the estimate of about 32,000 cells
cells = 64000

# 2% of each rail at 1.25 times the workload's power is 1.6% at the
# workload's own power, since static drop is linear in current
[limits]
ir_drop_pct = 1.6

# ring and grid on TopMetal1 and TopMetal2
[routing]
top_supply_layer = "TopMetal2"

# a filled chip: every density window
[decks]
density = true

# functional clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "rd_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# output bus clock, half the core rate, inside and at its port
[[timing.clock]]
name = "ob_clk*"
modes = ["func"]
period_ns = 14.598
uncertainty_ns = [0.05, 0.438]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# read channel inputs: valid from 12 ns before to 2 ns after rd_clk at the pads
[[timing.port]]
name = "rd_data*"
modes = ["func"]
input_ns = [2.0, 13.0]
against = "pin"

[[timing.port]]
name = "rd_lock"
modes = ["func"]
input_ns = [2.0, 13.0]
against = "pin"

[[timing.port]]
name = "rd_defect"
modes = ["func"]
input_ns = [2.0, 13.0]
against = "pin"

# read gate, acquisition control and sector pulse: valid within 12 ns of rd_clk
[[timing.port]]
name = "rd_gate"
modes = ["func"]
output_ns = [0.0, 13.0]
against = "pin"

[[timing.port]]
name = "rd_acq"
modes = ["func"]
output_ns = [0.0, 13.0]
against = "pin"

[[timing.port]]
name = "rd_sector"
modes = ["func"]
output_ns = [0.0, 13.0]
against = "pin"

# output bus: within +/-1 ns of its forwarded clock at the pads
[[timing.port]]
name = "ob_data*"
modes = ["func"]
output_ns = [1.0, -1.0]
against = "pin"

# SPI: input delay 16 ns, output 20 ns
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "spi_csn"
modes = ["func"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

# decoder rate and latency, read-channel response
[[goal]]
figure = "bench_group_cycles"
max = 256

[[goal]]
figure = "bench_sector_latency_cycles"
max = 1600

[[goal]]
figure = "bench_mark_acq_cycles"
max = 5

# outline at RTL freeze
# A square die whose core is 52% used, taken at its lower rounding edge of
# 51.5%, over the area that macros and their halos leave. The 833,501 um2 of
# cells and the 622,186 um2 of macros and halos give a core side of 1,497 um,
# and 362.88 um of seal ring, pads and supply ring on each side give a die
# of at most 2,223 um.
[[goal]]
figure = "die_area_um2"
max = 4941729

# signals routed on Metal1 to Metal5: no signal or clock wire on the top
# metals, whose only signal shapes are the bond pads' pins
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0
