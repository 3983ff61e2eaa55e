# Adelboden-CAC 141 MHz speed grade: the specification's limits for the flat block cac at a 7.09 ns pixel clock

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,500 cells, held at twice that
cells = 63000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 7.09
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["clk_pix", "clk_reg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# Port budgets in ns as in the 117.5 MHz grade: the abutting stages and the
# register hub keep their own delays at the faster clock
[[timing.port]]
name = ["pix_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk_pix", "clk_reg"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

# 19 cycles after the window's last pixel, as in the 117.5 MHz grade: the
# ISP's bypass and metadata paths are matched to this count in cycles
[[goal]]
figure = "bench_latency_cycles"
min = 19
max = 19

# The base revision's frozen outline, die 1913.28 x 1205.82 um: the grade is a
# drop-in in the same floorplan slot
[[goal]]
figure = "die_area_um2"
min = 2307000
max = 2307150
