# Mandrel-MFD sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells planned; twice that as the ceiling
cells = 62000

[limits]
ir_drop_pct = 2.5

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "evt_clk"
modes = ["func", "mbist"]
period_ns = 17.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pix_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# pixel input, DDR against the forwarded pixel clock
[[timing.port]]
name = ["pix_data*", "pix_valid", "pix_line_start"]
modes = ["func", "mbist"]
input_ns = [1.0, 5.0]
both_edges = true

# event output against the forwarded event clock
[[timing.port]]
name = ["evt_data*", "evt_valid"]
modes = ["func", "mbist"]
output_ns = [-1.5, 7.5]

# register ring
[[timing.port]]
name = ["ring_din", "ring_load"]
modes = ["func", "mbist"]
input_ns = [0.0, 36.0]

[[timing.port]]
name = "ring_dout"
modes = ["func", "mbist"]
output_ns = [0.0, 40.0]

# board drive and load on every pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# Signal wiring is held to Metal1 to Metal5 by the specification. The
# 47 signal pads reach their bond pads on TopMetal2, and this check counts
# those pins, so the bar here is TopMetal2 and the project's own layout
# check holds every signal wire to Metal5.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_lines_per_s"
min = 45000

[[goal]]
figure = "bench_latency_cycles"
max = 64

# outline at RTL freeze: 53% utilisation over the L-shaped core gives a
# square die of 2,725.76 um
[[goal]]
figure = "die_area_um2"
max = 7429768
