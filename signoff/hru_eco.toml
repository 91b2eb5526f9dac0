# Serles-HRU top with the hit-cap partition
include = "signoff/hru.limits.toml"
design = "build/eco/src/design.json"

# Partition views
# The top is timed by the changed partition's views. Point views elsewhere with -D views=... to judge the top
# against another build of the change.
[vars]
views = "build/hru_layer_eco/views"

[files]
synth = "build/hru/1_synth.v"
odb = "build/hru_eco/6_final.odb"
gds = "build/hru_eco/6_final.gds"

# Modes
# The flow reads func.sdc without SCAN_CASE, so that scan_en and test_mode stay free for placement and hold
# repair. Sign-off holds them low in func by case analysis.
[[mode]]
name = "func"
sdc = ["flow/hru/func.sdc"]
vars = { SCAN_CASE = "1" }

[[mode]]
name = "shift"
sdc = ["flow/hru/shift.sdc"]

# Memories, inside the partitions
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Layer partition with the hit cap, hardened once and placed eight times
# Its own sign-off run is that of the change, not the frozen partition's.
[[macro]]
name = "hru_layer"
lef = "$views/hru_layer.lef"
gds = "build/hru_layer_eco/6_final.gds"
lib = { slow = "$views/hru_layer_SS.lib", typical = "$views/hru_layer_TT.lib", fast = "$views/hru_layer_FF.lib" }
report = "build/signoff/hru_layer_eco/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops become scan flops after the floorplan and chains 32 to 39 are stitched after placement, where the RTL ties their outputs low; test_mode only holds the clock gates open, which the scan shift simulation covers"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request$*", "u_apb/acknowledge$*", "u_reset/core_in_reset$*"]
reason = "request and acknowledge levels of the APB handshake, and the core's reset level for the bus side, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb/hold_address*", "u_apb/hold_write*", "u_apb/hold_data*", "u_apb/commit$*", "u_apb/answer_data*", "u_apb/answer_error*"]
reason = "access and answer words held by the sending side while its request or acknowledge is high, and read only after that level has crossed"

# Shift only shifts the chains and is not searched for crossings, so the resets need no entry of their own there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asynchronous to both clocks, each synchronized by its own sync_cell in every domain it resets; both also gate their interface's ready, valid and APB outputs directly"

# Port budgets of the project
[[timing.port]]
name = ["hit_ready", "road_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["trk_ready"]
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The change against the frozen top
# Only a threshold-voltage swap may differ, since the partition's outline and pins are unchanged. Sign-off refuses
# a start that equals the final database byte for byte, as it is when no swap was needed, so the start is the
# frozen top's DEF. A DEF has no core box, so the core is left out of the outline and the die is compared. The
# repair stage lists its swaps in build/hru_eco/5_3_eco_swaps.tcl, and sign-off counts them as cells_resized.
[frozen]
start = "build/hru/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["core"]
reason = "the top is reused as routed and signed off, around the hit-cap partition, whose abstract is the frozen one; the start DEF has no core box of its own"

# Swaps only: no cell added, removed or moved, and no net rerouted
[[goal]]
figure = "eco_top_changes"
value = "cells_added + cells_removed + cells_moved + nets_rerouted"
max = 0

# Power
# Each rail is fed from 16 um bumps on a 51.84 um pitch, six M9 strap pitches and close to the 50 um at which
# points under 16 um pads kept an ASAP7 top of 1.6 W/mm2 to 1.3% of drop. VDD bumps are centred at
# x = 28.08 + 51.84 i and y = 25.92 + 51.84 j, VSS bumps 21.6 um east and 25.92 um north of them, 56 of each.
# Each bump straddles two M9 straps of its own net (centred 4.32 um either side of it) and feeds each at its
# centre and 6 um above and below.
# Each partition draws the power of the changed partition's own sign-off run on the workload (35.37 mW with the
# SRAMs), so that the shared M7 to M9 grid is checked at its real load. Renew it with each partition run.
[power]
macro_mw.hru_layer = 35.37
sources.VDD = [
  ["M9", 23.76, 19.92], ["M9", 23.76, 25.92], ["M9", 23.76, 31.92], ["M9", 32.4, 19.92], ["M9", 32.4, 25.92], ["M9", 32.4, 31.92],
  ["M9", 75.6, 19.92], ["M9", 75.6, 25.92], ["M9", 75.6, 31.92], ["M9", 84.24, 19.92], ["M9", 84.24, 25.92], ["M9", 84.24, 31.92],
  ["M9", 127.44, 19.92], ["M9", 127.44, 25.92], ["M9", 127.44, 31.92], ["M9", 136.08, 19.92], ["M9", 136.08, 25.92], ["M9", 136.08, 31.92],
  ["M9", 179.28, 19.92], ["M9", 179.28, 25.92], ["M9", 179.28, 31.92], ["M9", 187.92, 19.92], ["M9", 187.92, 25.92], ["M9", 187.92, 31.92],
  ["M9", 231.12, 19.92], ["M9", 231.12, 25.92], ["M9", 231.12, 31.92], ["M9", 239.76, 19.92], ["M9", 239.76, 25.92], ["M9", 239.76, 31.92],
  ["M9", 282.96, 19.92], ["M9", 282.96, 25.92], ["M9", 282.96, 31.92], ["M9", 291.6, 19.92], ["M9", 291.6, 25.92], ["M9", 291.6, 31.92],
  ["M9", 334.8, 19.92], ["M9", 334.8, 25.92], ["M9", 334.8, 31.92], ["M9", 343.44, 19.92], ["M9", 343.44, 25.92], ["M9", 343.44, 31.92],
  ["M9", 386.64, 19.92], ["M9", 386.64, 25.92], ["M9", 386.64, 31.92], ["M9", 395.28, 19.92], ["M9", 395.28, 25.92], ["M9", 395.28, 31.92],
  ["M9", 23.76, 71.76], ["M9", 23.76, 77.76], ["M9", 23.76, 83.76], ["M9", 32.4, 71.76], ["M9", 32.4, 77.76], ["M9", 32.4, 83.76],
  ["M9", 75.6, 71.76], ["M9", 75.6, 77.76], ["M9", 75.6, 83.76], ["M9", 84.24, 71.76], ["M9", 84.24, 77.76], ["M9", 84.24, 83.76],
  ["M9", 127.44, 71.76], ["M9", 127.44, 77.76], ["M9", 127.44, 83.76], ["M9", 136.08, 71.76], ["M9", 136.08, 77.76], ["M9", 136.08, 83.76],
  ["M9", 179.28, 71.76], ["M9", 179.28, 77.76], ["M9", 179.28, 83.76], ["M9", 187.92, 71.76], ["M9", 187.92, 77.76], ["M9", 187.92, 83.76],
  ["M9", 231.12, 71.76], ["M9", 231.12, 77.76], ["M9", 231.12, 83.76], ["M9", 239.76, 71.76], ["M9", 239.76, 77.76], ["M9", 239.76, 83.76],
  ["M9", 282.96, 71.76], ["M9", 282.96, 77.76], ["M9", 282.96, 83.76], ["M9", 291.6, 71.76], ["M9", 291.6, 77.76], ["M9", 291.6, 83.76],
  ["M9", 334.8, 71.76], ["M9", 334.8, 77.76], ["M9", 334.8, 83.76], ["M9", 343.44, 71.76], ["M9", 343.44, 77.76], ["M9", 343.44, 83.76],
  ["M9", 386.64, 71.76], ["M9", 386.64, 77.76], ["M9", 386.64, 83.76], ["M9", 395.28, 71.76], ["M9", 395.28, 77.76], ["M9", 395.28, 83.76],
  ["M9", 23.76, 123.6], ["M9", 23.76, 129.6], ["M9", 23.76, 135.6], ["M9", 32.4, 123.6], ["M9", 32.4, 129.6], ["M9", 32.4, 135.6],
  ["M9", 75.6, 123.6], ["M9", 75.6, 129.6], ["M9", 75.6, 135.6], ["M9", 84.24, 123.6], ["M9", 84.24, 129.6], ["M9", 84.24, 135.6],
  ["M9", 127.44, 123.6], ["M9", 127.44, 129.6], ["M9", 127.44, 135.6], ["M9", 136.08, 123.6], ["M9", 136.08, 129.6], ["M9", 136.08, 135.6],
  ["M9", 179.28, 123.6], ["M9", 179.28, 129.6], ["M9", 179.28, 135.6], ["M9", 187.92, 123.6], ["M9", 187.92, 129.6], ["M9", 187.92, 135.6],
  ["M9", 231.12, 123.6], ["M9", 231.12, 129.6], ["M9", 231.12, 135.6], ["M9", 239.76, 123.6], ["M9", 239.76, 129.6], ["M9", 239.76, 135.6],
  ["M9", 282.96, 123.6], ["M9", 282.96, 129.6], ["M9", 282.96, 135.6], ["M9", 291.6, 123.6], ["M9", 291.6, 129.6], ["M9", 291.6, 135.6],
  ["M9", 334.8, 123.6], ["M9", 334.8, 129.6], ["M9", 334.8, 135.6], ["M9", 343.44, 123.6], ["M9", 343.44, 129.6], ["M9", 343.44, 135.6],
  ["M9", 386.64, 123.6], ["M9", 386.64, 129.6], ["M9", 386.64, 135.6], ["M9", 395.28, 123.6], ["M9", 395.28, 129.6], ["M9", 395.28, 135.6],
  ["M9", 23.76, 175.44], ["M9", 23.76, 181.44], ["M9", 23.76, 187.44], ["M9", 32.4, 175.44], ["M9", 32.4, 181.44], ["M9", 32.4, 187.44],
  ["M9", 75.6, 175.44], ["M9", 75.6, 181.44], ["M9", 75.6, 187.44], ["M9", 84.24, 175.44], ["M9", 84.24, 181.44], ["M9", 84.24, 187.44],
  ["M9", 127.44, 175.44], ["M9", 127.44, 181.44], ["M9", 127.44, 187.44], ["M9", 136.08, 175.44], ["M9", 136.08, 181.44], ["M9", 136.08, 187.44],
  ["M9", 179.28, 175.44], ["M9", 179.28, 181.44], ["M9", 179.28, 187.44], ["M9", 187.92, 175.44], ["M9", 187.92, 181.44], ["M9", 187.92, 187.44],
  ["M9", 231.12, 175.44], ["M9", 231.12, 181.44], ["M9", 231.12, 187.44], ["M9", 239.76, 175.44], ["M9", 239.76, 181.44], ["M9", 239.76, 187.44],
  ["M9", 282.96, 175.44], ["M9", 282.96, 181.44], ["M9", 282.96, 187.44], ["M9", 291.6, 175.44], ["M9", 291.6, 181.44], ["M9", 291.6, 187.44],
  ["M9", 334.8, 175.44], ["M9", 334.8, 181.44], ["M9", 334.8, 187.44], ["M9", 343.44, 175.44], ["M9", 343.44, 181.44], ["M9", 343.44, 187.44],
  ["M9", 386.64, 175.44], ["M9", 386.64, 181.44], ["M9", 386.64, 187.44], ["M9", 395.28, 175.44], ["M9", 395.28, 181.44], ["M9", 395.28, 187.44],
  ["M9", 23.76, 227.28], ["M9", 23.76, 233.28], ["M9", 23.76, 239.28], ["M9", 32.4, 227.28], ["M9", 32.4, 233.28], ["M9", 32.4, 239.28],
  ["M9", 75.6, 227.28], ["M9", 75.6, 233.28], ["M9", 75.6, 239.28], ["M9", 84.24, 227.28], ["M9", 84.24, 233.28], ["M9", 84.24, 239.28],
  ["M9", 127.44, 227.28], ["M9", 127.44, 233.28], ["M9", 127.44, 239.28], ["M9", 136.08, 227.28], ["M9", 136.08, 233.28], ["M9", 136.08, 239.28],
  ["M9", 179.28, 227.28], ["M9", 179.28, 233.28], ["M9", 179.28, 239.28], ["M9", 187.92, 227.28], ["M9", 187.92, 233.28], ["M9", 187.92, 239.28],
  ["M9", 231.12, 227.28], ["M9", 231.12, 233.28], ["M9", 231.12, 239.28], ["M9", 239.76, 227.28], ["M9", 239.76, 233.28], ["M9", 239.76, 239.28],
  ["M9", 282.96, 227.28], ["M9", 282.96, 233.28], ["M9", 282.96, 239.28], ["M9", 291.6, 227.28], ["M9", 291.6, 233.28], ["M9", 291.6, 239.28],
  ["M9", 334.8, 227.28], ["M9", 334.8, 233.28], ["M9", 334.8, 239.28], ["M9", 343.44, 227.28], ["M9", 343.44, 233.28], ["M9", 343.44, 239.28],
  ["M9", 386.64, 227.28], ["M9", 386.64, 233.28], ["M9", 386.64, 239.28], ["M9", 395.28, 227.28], ["M9", 395.28, 233.28], ["M9", 395.28, 239.28],
  ["M9", 23.76, 279.12], ["M9", 23.76, 285.12], ["M9", 23.76, 291.12], ["M9", 32.4, 279.12], ["M9", 32.4, 285.12], ["M9", 32.4, 291.12],
  ["M9", 75.6, 279.12], ["M9", 75.6, 285.12], ["M9", 75.6, 291.12], ["M9", 84.24, 279.12], ["M9", 84.24, 285.12], ["M9", 84.24, 291.12],
  ["M9", 127.44, 279.12], ["M9", 127.44, 285.12], ["M9", 127.44, 291.12], ["M9", 136.08, 279.12], ["M9", 136.08, 285.12], ["M9", 136.08, 291.12],
  ["M9", 179.28, 279.12], ["M9", 179.28, 285.12], ["M9", 179.28, 291.12], ["M9", 187.92, 279.12], ["M9", 187.92, 285.12], ["M9", 187.92, 291.12],
  ["M9", 231.12, 279.12], ["M9", 231.12, 285.12], ["M9", 231.12, 291.12], ["M9", 239.76, 279.12], ["M9", 239.76, 285.12], ["M9", 239.76, 291.12],
  ["M9", 282.96, 279.12], ["M9", 282.96, 285.12], ["M9", 282.96, 291.12], ["M9", 291.6, 279.12], ["M9", 291.6, 285.12], ["M9", 291.6, 291.12],
  ["M9", 334.8, 279.12], ["M9", 334.8, 285.12], ["M9", 334.8, 291.12], ["M9", 343.44, 279.12], ["M9", 343.44, 285.12], ["M9", 343.44, 291.12],
  ["M9", 386.64, 279.12], ["M9", 386.64, 285.12], ["M9", 386.64, 291.12], ["M9", 395.28, 279.12], ["M9", 395.28, 285.12], ["M9", 395.28, 291.12],
  ["M9", 23.76, 330.96], ["M9", 23.76, 336.96], ["M9", 23.76, 342.96], ["M9", 32.4, 330.96], ["M9", 32.4, 336.96], ["M9", 32.4, 342.96],
  ["M9", 75.6, 330.96], ["M9", 75.6, 336.96], ["M9", 75.6, 342.96], ["M9", 84.24, 330.96], ["M9", 84.24, 336.96], ["M9", 84.24, 342.96],
  ["M9", 127.44, 330.96], ["M9", 127.44, 336.96], ["M9", 127.44, 342.96], ["M9", 136.08, 330.96], ["M9", 136.08, 336.96], ["M9", 136.08, 342.96],
  ["M9", 179.28, 330.96], ["M9", 179.28, 336.96], ["M9", 179.28, 342.96], ["M9", 187.92, 330.96], ["M9", 187.92, 336.96], ["M9", 187.92, 342.96],
  ["M9", 231.12, 330.96], ["M9", 231.12, 336.96], ["M9", 231.12, 342.96], ["M9", 239.76, 330.96], ["M9", 239.76, 336.96], ["M9", 239.76, 342.96],
  ["M9", 282.96, 330.96], ["M9", 282.96, 336.96], ["M9", 282.96, 342.96], ["M9", 291.6, 330.96], ["M9", 291.6, 336.96], ["M9", 291.6, 342.96],
  ["M9", 334.8, 330.96], ["M9", 334.8, 336.96], ["M9", 334.8, 342.96], ["M9", 343.44, 330.96], ["M9", 343.44, 336.96], ["M9", 343.44, 342.96],
  ["M9", 386.64, 330.96], ["M9", 386.64, 336.96], ["M9", 386.64, 342.96], ["M9", 395.28, 330.96], ["M9", 395.28, 336.96], ["M9", 395.28, 342.96],
]
sources.VSS = [
  ["M9", 45.36, 45.84], ["M9", 45.36, 51.84], ["M9", 45.36, 57.84], ["M9", 54, 45.84], ["M9", 54, 51.84], ["M9", 54, 57.84],
  ["M9", 97.2, 45.84], ["M9", 97.2, 51.84], ["M9", 97.2, 57.84], ["M9", 105.84, 45.84], ["M9", 105.84, 51.84], ["M9", 105.84, 57.84],
  ["M9", 149.04, 45.84], ["M9", 149.04, 51.84], ["M9", 149.04, 57.84], ["M9", 157.68, 45.84], ["M9", 157.68, 51.84], ["M9", 157.68, 57.84],
  ["M9", 200.88, 45.84], ["M9", 200.88, 51.84], ["M9", 200.88, 57.84], ["M9", 209.52, 45.84], ["M9", 209.52, 51.84], ["M9", 209.52, 57.84],
  ["M9", 252.72, 45.84], ["M9", 252.72, 51.84], ["M9", 252.72, 57.84], ["M9", 261.36, 45.84], ["M9", 261.36, 51.84], ["M9", 261.36, 57.84],
  ["M9", 304.56, 45.84], ["M9", 304.56, 51.84], ["M9", 304.56, 57.84], ["M9", 313.2, 45.84], ["M9", 313.2, 51.84], ["M9", 313.2, 57.84],
  ["M9", 356.4, 45.84], ["M9", 356.4, 51.84], ["M9", 356.4, 57.84], ["M9", 365.04, 45.84], ["M9", 365.04, 51.84], ["M9", 365.04, 57.84],
  ["M9", 408.24, 45.84], ["M9", 408.24, 51.84], ["M9", 408.24, 57.84], ["M9", 416.88, 45.84], ["M9", 416.88, 51.84], ["M9", 416.88, 57.84],
  ["M9", 45.36, 97.68], ["M9", 45.36, 103.68], ["M9", 45.36, 109.68], ["M9", 54, 97.68], ["M9", 54, 103.68], ["M9", 54, 109.68],
  ["M9", 97.2, 97.68], ["M9", 97.2, 103.68], ["M9", 97.2, 109.68], ["M9", 105.84, 97.68], ["M9", 105.84, 103.68], ["M9", 105.84, 109.68],
  ["M9", 149.04, 97.68], ["M9", 149.04, 103.68], ["M9", 149.04, 109.68], ["M9", 157.68, 97.68], ["M9", 157.68, 103.68], ["M9", 157.68, 109.68],
  ["M9", 200.88, 97.68], ["M9", 200.88, 103.68], ["M9", 200.88, 109.68], ["M9", 209.52, 97.68], ["M9", 209.52, 103.68], ["M9", 209.52, 109.68],
  ["M9", 252.72, 97.68], ["M9", 252.72, 103.68], ["M9", 252.72, 109.68], ["M9", 261.36, 97.68], ["M9", 261.36, 103.68], ["M9", 261.36, 109.68],
  ["M9", 304.56, 97.68], ["M9", 304.56, 103.68], ["M9", 304.56, 109.68], ["M9", 313.2, 97.68], ["M9", 313.2, 103.68], ["M9", 313.2, 109.68],
  ["M9", 356.4, 97.68], ["M9", 356.4, 103.68], ["M9", 356.4, 109.68], ["M9", 365.04, 97.68], ["M9", 365.04, 103.68], ["M9", 365.04, 109.68],
  ["M9", 408.24, 97.68], ["M9", 408.24, 103.68], ["M9", 408.24, 109.68], ["M9", 416.88, 97.68], ["M9", 416.88, 103.68], ["M9", 416.88, 109.68],
  ["M9", 45.36, 149.52], ["M9", 45.36, 155.52], ["M9", 45.36, 161.52], ["M9", 54, 149.52], ["M9", 54, 155.52], ["M9", 54, 161.52],
  ["M9", 97.2, 149.52], ["M9", 97.2, 155.52], ["M9", 97.2, 161.52], ["M9", 105.84, 149.52], ["M9", 105.84, 155.52], ["M9", 105.84, 161.52],
  ["M9", 149.04, 149.52], ["M9", 149.04, 155.52], ["M9", 149.04, 161.52], ["M9", 157.68, 149.52], ["M9", 157.68, 155.52], ["M9", 157.68, 161.52],
  ["M9", 200.88, 149.52], ["M9", 200.88, 155.52], ["M9", 200.88, 161.52], ["M9", 209.52, 149.52], ["M9", 209.52, 155.52], ["M9", 209.52, 161.52],
  ["M9", 252.72, 149.52], ["M9", 252.72, 155.52], ["M9", 252.72, 161.52], ["M9", 261.36, 149.52], ["M9", 261.36, 155.52], ["M9", 261.36, 161.52],
  ["M9", 304.56, 149.52], ["M9", 304.56, 155.52], ["M9", 304.56, 161.52], ["M9", 313.2, 149.52], ["M9", 313.2, 155.52], ["M9", 313.2, 161.52],
  ["M9", 356.4, 149.52], ["M9", 356.4, 155.52], ["M9", 356.4, 161.52], ["M9", 365.04, 149.52], ["M9", 365.04, 155.52], ["M9", 365.04, 161.52],
  ["M9", 408.24, 149.52], ["M9", 408.24, 155.52], ["M9", 408.24, 161.52], ["M9", 416.88, 149.52], ["M9", 416.88, 155.52], ["M9", 416.88, 161.52],
  ["M9", 45.36, 201.36], ["M9", 45.36, 207.36], ["M9", 45.36, 213.36], ["M9", 54, 201.36], ["M9", 54, 207.36], ["M9", 54, 213.36],
  ["M9", 97.2, 201.36], ["M9", 97.2, 207.36], ["M9", 97.2, 213.36], ["M9", 105.84, 201.36], ["M9", 105.84, 207.36], ["M9", 105.84, 213.36],
  ["M9", 149.04, 201.36], ["M9", 149.04, 207.36], ["M9", 149.04, 213.36], ["M9", 157.68, 201.36], ["M9", 157.68, 207.36], ["M9", 157.68, 213.36],
  ["M9", 200.88, 201.36], ["M9", 200.88, 207.36], ["M9", 200.88, 213.36], ["M9", 209.52, 201.36], ["M9", 209.52, 207.36], ["M9", 209.52, 213.36],
  ["M9", 252.72, 201.36], ["M9", 252.72, 207.36], ["M9", 252.72, 213.36], ["M9", 261.36, 201.36], ["M9", 261.36, 207.36], ["M9", 261.36, 213.36],
  ["M9", 304.56, 201.36], ["M9", 304.56, 207.36], ["M9", 304.56, 213.36], ["M9", 313.2, 201.36], ["M9", 313.2, 207.36], ["M9", 313.2, 213.36],
  ["M9", 356.4, 201.36], ["M9", 356.4, 207.36], ["M9", 356.4, 213.36], ["M9", 365.04, 201.36], ["M9", 365.04, 207.36], ["M9", 365.04, 213.36],
  ["M9", 408.24, 201.36], ["M9", 408.24, 207.36], ["M9", 408.24, 213.36], ["M9", 416.88, 201.36], ["M9", 416.88, 207.36], ["M9", 416.88, 213.36],
  ["M9", 45.36, 253.2], ["M9", 45.36, 259.2], ["M9", 45.36, 265.2], ["M9", 54, 253.2], ["M9", 54, 259.2], ["M9", 54, 265.2],
  ["M9", 97.2, 253.2], ["M9", 97.2, 259.2], ["M9", 97.2, 265.2], ["M9", 105.84, 253.2], ["M9", 105.84, 259.2], ["M9", 105.84, 265.2],
  ["M9", 149.04, 253.2], ["M9", 149.04, 259.2], ["M9", 149.04, 265.2], ["M9", 157.68, 253.2], ["M9", 157.68, 259.2], ["M9", 157.68, 265.2],
  ["M9", 200.88, 253.2], ["M9", 200.88, 259.2], ["M9", 200.88, 265.2], ["M9", 209.52, 253.2], ["M9", 209.52, 259.2], ["M9", 209.52, 265.2],
  ["M9", 252.72, 253.2], ["M9", 252.72, 259.2], ["M9", 252.72, 265.2], ["M9", 261.36, 253.2], ["M9", 261.36, 259.2], ["M9", 261.36, 265.2],
  ["M9", 304.56, 253.2], ["M9", 304.56, 259.2], ["M9", 304.56, 265.2], ["M9", 313.2, 253.2], ["M9", 313.2, 259.2], ["M9", 313.2, 265.2],
  ["M9", 356.4, 253.2], ["M9", 356.4, 259.2], ["M9", 356.4, 265.2], ["M9", 365.04, 253.2], ["M9", 365.04, 259.2], ["M9", 365.04, 265.2],
  ["M9", 408.24, 253.2], ["M9", 408.24, 259.2], ["M9", 408.24, 265.2], ["M9", 416.88, 253.2], ["M9", 416.88, 259.2], ["M9", 416.88, 265.2],
  ["M9", 45.36, 305.04], ["M9", 45.36, 311.04], ["M9", 45.36, 317.04], ["M9", 54, 305.04], ["M9", 54, 311.04], ["M9", 54, 317.04],
  ["M9", 97.2, 305.04], ["M9", 97.2, 311.04], ["M9", 97.2, 317.04], ["M9", 105.84, 305.04], ["M9", 105.84, 311.04], ["M9", 105.84, 317.04],
  ["M9", 149.04, 305.04], ["M9", 149.04, 311.04], ["M9", 149.04, 317.04], ["M9", 157.68, 305.04], ["M9", 157.68, 311.04], ["M9", 157.68, 317.04],
  ["M9", 200.88, 305.04], ["M9", 200.88, 311.04], ["M9", 200.88, 317.04], ["M9", 209.52, 305.04], ["M9", 209.52, 311.04], ["M9", 209.52, 317.04],
  ["M9", 252.72, 305.04], ["M9", 252.72, 311.04], ["M9", 252.72, 317.04], ["M9", 261.36, 305.04], ["M9", 261.36, 311.04], ["M9", 261.36, 317.04],
  ["M9", 304.56, 305.04], ["M9", 304.56, 311.04], ["M9", 304.56, 317.04], ["M9", 313.2, 305.04], ["M9", 313.2, 311.04], ["M9", 313.2, 317.04],
  ["M9", 356.4, 305.04], ["M9", 356.4, 311.04], ["M9", 356.4, 317.04], ["M9", 365.04, 305.04], ["M9", 365.04, 311.04], ["M9", 365.04, 317.04],
  ["M9", 408.24, 305.04], ["M9", 408.24, 311.04], ["M9", 408.24, 317.04], ["M9", 416.88, 305.04], ["M9", 416.88, 311.04], ["M9", 416.88, 317.04],
  ["M9", 45.36, 356.88], ["M9", 45.36, 362.88], ["M9", 45.36, 368.88], ["M9", 54, 356.88], ["M9", 54, 362.88], ["M9", 54, 368.88],
  ["M9", 97.2, 356.88], ["M9", 97.2, 362.88], ["M9", 97.2, 368.88], ["M9", 105.84, 356.88], ["M9", 105.84, 362.88], ["M9", 105.84, 368.88],
  ["M9", 149.04, 356.88], ["M9", 149.04, 362.88], ["M9", 149.04, 368.88], ["M9", 157.68, 356.88], ["M9", 157.68, 362.88], ["M9", 157.68, 368.88],
  ["M9", 200.88, 356.88], ["M9", 200.88, 362.88], ["M9", 200.88, 368.88], ["M9", 209.52, 356.88], ["M9", 209.52, 362.88], ["M9", 209.52, 368.88],
  ["M9", 252.72, 356.88], ["M9", 252.72, 362.88], ["M9", 252.72, 368.88], ["M9", 261.36, 356.88], ["M9", 261.36, 362.88], ["M9", 261.36, 368.88],
  ["M9", 304.56, 356.88], ["M9", 304.56, 362.88], ["M9", 304.56, 368.88], ["M9", 313.2, 356.88], ["M9", 313.2, 362.88], ["M9", 313.2, 368.88],
  ["M9", 356.4, 356.88], ["M9", 356.4, 362.88], ["M9", 356.4, 368.88], ["M9", 365.04, 356.88], ["M9", 365.04, 362.88], ["M9", 365.04, 368.88],
  ["M9", 408.24, 356.88], ["M9", 408.24, 362.88], ["M9", 408.24, 368.88], ["M9", 416.88, 356.88], ["M9", 416.88, 362.88], ["M9", 416.88, 368.88],
]

# Unused APB bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the byte-address bits [1:0] are ignored, and every writable register is at most 16 bits wide at [15:0]"
