# Limits of the 125 MHz speed grade of the fly-scan XRF spectrum accumulator
# chip, from its specification. The grade is the same die as the 100 MHz
# chip, judged at a core clock of 125 MHz; the system clock, TCK, scan shift,
# the port budgets, the corners and every other limit are those of the chip.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

# The routing check counts ports, and the chip's ports are its TopMetal2
# bond pads, so the rule for signals (Metal1 to Metal5) is held by the
# project's own check of the routed nets.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Core clock and the forwarded output clock at 125 MHz; setup uncertainty
# 3% of the period, hold 50 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_sys"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_scan"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# The receivers of the ports are those of the 100 MHz chip, so every
# budget is unchanged; the output bus keeps 4 ns to its forwarded clock.
[[timing.port]]
name = ["lane*", "enc_*", "spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [2.0, 9.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["out_data*", "out_valid", "out_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["jtag_tdo"]
modes = ["func", "bist"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000.0

# A pixel retires in at most 8,200 core cycles, 65.6 us at 125 MHz.
[[goal]]
figure = "bench_retire_cycles"
max = 8200

[[goal]]
figure = "retire_time_ns"
value = "bench_retire_cycles * 8.0"
max = 65600

# The lane's input bus (four clk_sys cycles, 80 ns, an event) is ten core
# cycles at 125 MHz; the lane takes every event that the bus delivers.
[[goal]]
figure = "bench_event_cycles"
max = 10.0

# The die of the 100 MHz chip.
[[goal]]
figure = "die_area_um2"
max = 12960000
