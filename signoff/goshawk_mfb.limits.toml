# Goshawk-MFB, one flat hard macro in ASAP7.
# Corners are the kit's defaults (SS, TT and FF).
kind = "block"
kit = "asap7"

# Planned size, corrected after trial synthesis with four statistics
# multipliers: about 44,000 placed cells. This is a ceiling at twice that
# estimate, because synthesis settings alone move the count by half.
cells = 88000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, the specification's estimates
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.0

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Residual input, west edge; the reconstructor abuts
[[timing.port]]
name = ["res_valid", "res_frame_start", "res_data*"]
modes = ["func"]
input_ns = [0.0, 0.380]

# Command output, east edge
[[timing.port]]
name = ["cmd_valid", "cmd_data*"]
modes = ["func"]
output_ns = [0.0, 0.430]

# Register ring, south edge
[[timing.port]]
name = ["ring_in", "ring_shift", "ring_capture", "ring_update"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 2.2]

# Scan, south edge, with the same edge budgets as the ring
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.2]

# Latency from a residual entering to its command leaving, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 10

# Throughput: cycles from a frame's first command to its last, inclusive (256 modes)
[[goal]]
figure = "bench_frame_cycles"
max = 128

# Outline frozen with the RTL: a core of 224.100 x 149.580 um at 56% starting
# utilization, in a 3:2 die
[[goal]]
figure = "die_area_um2"
max = 35160
