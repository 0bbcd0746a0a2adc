# ------------------------------------------------------------------
# srp.limits.toml
# Sign-off limits of the soft-read placement engine
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

# cell stream
[[timing.port]]
name      = "in_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]

# offset port
[[timing.port]]
name      = "out_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# ring
[[timing.port]]
name      = ["ring_in", "ring_out", "ring_shift", "ring_capture", "ring_update"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every other port and mode, test pins in shift included
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_2"
load_ff    = 20.0

# ------------------------------------------------------------------
# Grid and layers
# ------------------------------------------------------------------

# 2% per rail at 1.25 times full-load power, judged at full load
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# mean cycles a slice, sustained workload
[[goal]]
figure = "bench_slice_cycles"
max    = 4576

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Fixed at RTL freeze: 804,216 um2 of routed standard cells and
# 1,364,641 um2 of macros at 52% give a 1.6:1 core of 2,583.36 x
# 1,614.06 um (5,382 sites by 427 rows); with 10.08 and 11.34 um
# margins the die is 2,603.52 x 1,636.74 um, 4,261,285 um2, +/- 0.5%
[[goal]]
figure = "die_area_um2"
min    = 4240000
max    = 4283000
