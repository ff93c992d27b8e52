kind = "block"
kit = "asap7"
cells = 100000                      # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.0

[timing]
max_delay_ns = 0.889                # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# FUNCTIONAL PORTS
[[timing.port]]
name = "patch_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "index_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vreq_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vrel_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vrd_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# CLOCKS, RESETS AND SCAN CONTROL
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT AND READ LATENCY
[[goal]]
figure = "bench_vertices_per_lane_cycle"
min = 1.0

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 6

# OUTLINE, FIXED AT RTL FREEZE
# Die 247.374 x 124.740 um (core 245.214 x 122.580 um, 2:1, long side south,
# 50% at floorplan), as stated at the freeze.
[[goal]]
figure = "die_area_um2"
max = 30858

[[goal]]
figure = "die_width_um"
max = 247.375

[[goal]]
figure = "die_height_um"
max = 124.741

# HOLD ALLOWANCE FOR THE CHIP'S FLAT TIMING, SETUP KEPT (FROM ECO 1)
# Worst over both modes and every corner, on extracted parasitics.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.010

# ECO 3: METAL-ONLY FIX ON THE SPARES OF RELEASE 1.2
# The base layers of 1.2 stay as they are, so no cell is added, removed,
# resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
