# Hosta-SST on IHP SG13G2, limits from the block specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.333               # crossings and asynchronous inputs, one clk_core period

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
[[timing.port]]
name = "s_axis_pix_*"              # the detector abuts on the west edge
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10
against = "mean"

[[timing.port]]
name = "m_axis_blob_*"             # the classifier sits across the die
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 30
against = "mean"

[[timing.port]]
name = "cfg_*"                     # register port on clk_cfg
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

# THROUGHPUT
[[goal]]
figure = "bench_band_px_per_cycle" # band pixels accepted per cycle
min = 8.0

[[goal]]
figure = "bench_union_interval"    # cycles per retired union, sustained
max = 4.0

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 1.6:1 outline fixed at RTL freeze, 2,009.76 x 1,256.10 um
max = 2524460
