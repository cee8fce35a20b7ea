# Release 1.7: release 1.6 with the statistics mend, wired from release 1.6's
# spares and metal alone, so the base layers stay those of release 1.5.
# Every table below the goals is that of signoff/goshawk_mfb.toml, which make
# statsfix-config-check compares.
include = "signoff/goshawk_mfb.limits.toml"
name = "goshawk_mfb-statsfix"
design = "build/statsfix/design.json"

[files]
synth = "build/statsfix/synth/goshawk_mfb.v"
def = "build/statsfix/final/goshawk_mfb.def"
gds = "build/statsfix/final/goshawk_mfb.gds"

# Metal only: release 1.6's cells in their places, fill too, in release 1.5's
# outline and pins. Equivalence holds the layout to release 1.7's synthesis.
[frozen]
start = "build/swaphold/final/goshawk_mfb.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

[[goal]]
figure = "die_area_um2"
max = 31500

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

[[goal]]
figure = "power_mw"
max = 28.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs: the kit's views, the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Scan is stitched by the flow after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# Drivers and loads outside the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Scan ports in the functional mode keep the budgets of the clock that their
# chain shifts on, so they stay timed
[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.430]

# Functional ports in the shift mode keep their functional budgets
[[timing.port]]
name = ["res_valid", "res_frame_start", "res_data*"]
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["cmd_valid", "cmd_data*"]
modes = ["shift"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_capture", "ring_update"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out"]
modes = ["shift"]
output_ns = [0.0, 2.2]

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q"]
reason = "four-phase request into the core, two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd.acknowledge_q"]
reason = "four-phase acknowledge into the ring node, two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_hold_q"]
reason = "held stable while the request is high; the core copies it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd.result_q"]
reason = "held stable while the acknowledge is high; the ring copies it after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into two-flop synchronizers in their own domains"
