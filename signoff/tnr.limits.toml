# ----------------------------------------------------------------------
# tnr.limits.toml: sign-off limits of the tnr specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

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
period_ns      = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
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

# 4K60: one 3840x2160 frame in 1/60 s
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

# Fixed at RTL freeze: 211.41 x 140.94 um bounding box of the notched
# outline, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 29797

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Release 1.4: the whole workload run at the typical corner, with no
# window, against 40.6 mW in release 1.2. The figure holds the 20 mW of
# assumed macro power above.
[[goal]]
figure = "power_mw"
max    = 34
