# ----------------------------------------------------------------------
# tnr_1g2.limits.toml: sign-off limits of tnr_1g2, the 1.2 GHz grade
# ----------------------------------------------------------------------

# The speed grade of tnr for a 1.2 GHz video subsystem: one lane, the
# outline, pins and power grid of tnr. The outside delays of the ports
# keep their values in ns, so the time left inside falls with the period.

kind  = "block"
kit   = "asap7"

# Twice the estimate of about 56,000 placed cells, spares included
cells = 112000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power assumed for IR drop
[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeram_256x64 = 2.5 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "corr_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# 4K60 as in tnr; the figure counts cycles at 1 ns
[[goal]]
figure = "bench_frame_4k_us"
max    = 16667

# One sample per lane per cycle
[[goal]]
figure = "bench_lane_util_pct"
min    = 95

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline of tnr: 211.41 x 140.94 um bounding box of the notched
# outline, so that either grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max    = 29797

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The whole workload run at 0.833 ns at the typical corner, with no
# window. The figure holds the 20 mW of assumed macro power above.
[[goal]]
figure = "power_mw"
max    = 38
