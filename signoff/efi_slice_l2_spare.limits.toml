# Limits of the full-rate imaging slice (L = 2) with spare cells and the metal revision, from its specification
kind = "block"
kit = "asap7"

# Twice the 133,000 placed cells of the trial at L = 2
cells = 266000

[timing]
max_slew_ns = 0.075

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.020]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Sample stream from the channelizer
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Image stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# AXI4-Lite on ctrl_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]

# Sync from timing distribution
[[timing.port]]
name = "sync_in"
modes = ["func"]
input_ns = [0.0, 0.390]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
# At most 1.4% of each rail inside the slice, so that 0.6% of the 2% is left to the chip's grid and bumps
ir_drop_pct = 1.4
clock_slew_ps = 45

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# Throughput at L = 2: one frame every 512 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 512

# Outline at the 63% starting utilization: about 37,400 um2 of cells and macros, and the die margin
[[goal]]
figure = "die_area_um2"
max = 60700

# Power on the bench workload: at most 1% over the 180.0 mW of Release 2.1
[[goal]]
figure = "power_mw"
max = 182

# The outline of the derivative, 346.41 x 173.61 um, unchanged
[[goal]]
figure = "die_width_um"
min = 346.40
max = 346.42

[[goal]]
figure = "die_height_um"
min = 173.60
max = 173.62

# Setup margin for metal changes: a metal revision reroutes wires beside its edits and the tree
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005
