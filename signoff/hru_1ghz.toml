# Serles-HRU top, 1 GHz grade
include = "signoff/hru_1ghz.limits.toml"
design = "build/grade/design.json"

# Partition views
# The grade is built inside its patched copy of the project (make grade-source), and the top is timed by the
# grade partition's own views.
[vars]
views = "build/grade/src/build/hru_layer/views"

[files]
synth = "build/grade/src/build/hru/1_synth.v"
odb = "build/grade/src/build/hru/6_final.odb"
gds = "build/grade/src/build/hru/6_final.gds"

# Modes
# The flow reads func.sdc without SCAN_CASE, so that scan_en and test_mode stay free for placement and hold
# repair. Sign-off holds them low in func by case analysis.
[[mode]]
name = "func"
sdc = ["build/grade/src/flow/hru/func.sdc"]
vars = { SCAN_CASE = "1" }

[[mode]]
name = "shift"
sdc = ["build/grade/src/flow/hru/shift.sdc"]

# Memories, inside the partitions
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Grade partition, hardened once and placed eight times
[[macro]]
name = "hru_layer"
lef = "$views/hru_layer.lef"
gds = "build/grade/src/build/hru_layer/6_final.gds"
lib = { slow = "$views/hru_layer_SS.lib", typical = "$views/hru_layer_TT.lib", fast = "$views/hru_layer_FF.lib" }
report = "build/signoff/hru_layer_1ghz/report.json"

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

# The scan pins are held still in func, and take 50 ps, so that the crossing to the farthest partition fits in
# the partition's budgets of 580 ps in and 560 ps out.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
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

# Power
# Each rail is fed from 16 um bumps on a 34.56 um pitch, four M9 strap pitches. VDD bumps are centred at
# x = 28.08 + 34.56 i and y = 25.92 + 34.56 j, VSS bumps at x = 15.12 + 34.56 i and y = 43.2 + 34.56 j, 132 and
# 120 of them. Each bump straddles two M9 straps of its own net (centred 4.32 um either side of it) and feeds
# each at its centre and 6 um above and below. On the top of release run U3 with each partition at 39.3 mW
# (run A0), the release's 51.84 um pitch gave 1.52% on VSS, this pitch 1.12%, and a feed on every M9 strap every
# 8.64 um 0.92%.
# Each partition draws the power of the grade partition's own sign-off run on the workload at 1 GHz, so that the
# shared M7 to M9 grid is checked at its real load. Renew it with each partition run.
[power]
macro_mw.hru_layer = 39.18
sources.VDD = [
  ["M9", 23.76, 19.92], ["M9", 23.76, 25.92], ["M9", 23.76, 31.92], ["M9", 32.4, 19.92], ["M9", 32.4, 25.92], ["M9", 32.4, 31.92],
  ["M9", 23.76, 54.48], ["M9", 23.76, 60.48], ["M9", 23.76, 66.48], ["M9", 32.4, 54.48], ["M9", 32.4, 60.48], ["M9", 32.4, 66.48],
  ["M9", 23.76, 89.04], ["M9", 23.76, 95.04], ["M9", 23.76, 101.04], ["M9", 32.4, 89.04], ["M9", 32.4, 95.04], ["M9", 32.4, 101.04],
  ["M9", 23.76, 123.6], ["M9", 23.76, 129.6], ["M9", 23.76, 135.6], ["M9", 32.4, 123.6], ["M9", 32.4, 129.6], ["M9", 32.4, 135.6],
  ["M9", 23.76, 158.16], ["M9", 23.76, 164.16], ["M9", 23.76, 170.16], ["M9", 32.4, 158.16], ["M9", 32.4, 164.16], ["M9", 32.4, 170.16],
  ["M9", 23.76, 192.72], ["M9", 23.76, 198.72], ["M9", 23.76, 204.72], ["M9", 32.4, 192.72], ["M9", 32.4, 198.72], ["M9", 32.4, 204.72],
  ["M9", 23.76, 227.28], ["M9", 23.76, 233.28], ["M9", 23.76, 239.28], ["M9", 32.4, 227.28], ["M9", 32.4, 233.28], ["M9", 32.4, 239.28],
  ["M9", 23.76, 261.84], ["M9", 23.76, 267.84], ["M9", 23.76, 273.84], ["M9", 32.4, 261.84], ["M9", 32.4, 267.84], ["M9", 32.4, 273.84],
  ["M9", 23.76, 296.4], ["M9", 23.76, 302.4], ["M9", 23.76, 308.4], ["M9", 32.4, 296.4], ["M9", 32.4, 302.4], ["M9", 32.4, 308.4],
  ["M9", 23.76, 330.96], ["M9", 23.76, 336.96], ["M9", 23.76, 342.96], ["M9", 32.4, 330.96], ["M9", 32.4, 336.96], ["M9", 32.4, 342.96],
  ["M9", 23.76, 365.52], ["M9", 23.76, 371.52], ["M9", 23.76, 377.52], ["M9", 32.4, 365.52], ["M9", 32.4, 371.52], ["M9", 32.4, 377.52],
  ["M9", 58.32, 19.92], ["M9", 58.32, 25.92], ["M9", 58.32, 31.92], ["M9", 66.96, 19.92], ["M9", 66.96, 25.92], ["M9", 66.96, 31.92],
  ["M9", 58.32, 54.48], ["M9", 58.32, 60.48], ["M9", 58.32, 66.48], ["M9", 66.96, 54.48], ["M9", 66.96, 60.48], ["M9", 66.96, 66.48],
  ["M9", 58.32, 89.04], ["M9", 58.32, 95.04], ["M9", 58.32, 101.04], ["M9", 66.96, 89.04], ["M9", 66.96, 95.04], ["M9", 66.96, 101.04],
  ["M9", 58.32, 123.6], ["M9", 58.32, 129.6], ["M9", 58.32, 135.6], ["M9", 66.96, 123.6], ["M9", 66.96, 129.6], ["M9", 66.96, 135.6],
  ["M9", 58.32, 158.16], ["M9", 58.32, 164.16], ["M9", 58.32, 170.16], ["M9", 66.96, 158.16], ["M9", 66.96, 164.16], ["M9", 66.96, 170.16],
  ["M9", 58.32, 192.72], ["M9", 58.32, 198.72], ["M9", 58.32, 204.72], ["M9", 66.96, 192.72], ["M9", 66.96, 198.72], ["M9", 66.96, 204.72],
  ["M9", 58.32, 227.28], ["M9", 58.32, 233.28], ["M9", 58.32, 239.28], ["M9", 66.96, 227.28], ["M9", 66.96, 233.28], ["M9", 66.96, 239.28],
  ["M9", 58.32, 261.84], ["M9", 58.32, 267.84], ["M9", 58.32, 273.84], ["M9", 66.96, 261.84], ["M9", 66.96, 267.84], ["M9", 66.96, 273.84],
  ["M9", 58.32, 296.4], ["M9", 58.32, 302.4], ["M9", 58.32, 308.4], ["M9", 66.96, 296.4], ["M9", 66.96, 302.4], ["M9", 66.96, 308.4],
  ["M9", 58.32, 330.96], ["M9", 58.32, 336.96], ["M9", 58.32, 342.96], ["M9", 66.96, 330.96], ["M9", 66.96, 336.96], ["M9", 66.96, 342.96],
  ["M9", 58.32, 365.52], ["M9", 58.32, 371.52], ["M9", 58.32, 377.52], ["M9", 66.96, 365.52], ["M9", 66.96, 371.52], ["M9", 66.96, 377.52],
  ["M9", 92.88, 19.92], ["M9", 92.88, 25.92], ["M9", 92.88, 31.92], ["M9", 101.52, 19.92], ["M9", 101.52, 25.92], ["M9", 101.52, 31.92],
  ["M9", 92.88, 54.48], ["M9", 92.88, 60.48], ["M9", 92.88, 66.48], ["M9", 101.52, 54.48], ["M9", 101.52, 60.48], ["M9", 101.52, 66.48],
  ["M9", 92.88, 89.04], ["M9", 92.88, 95.04], ["M9", 92.88, 101.04], ["M9", 101.52, 89.04], ["M9", 101.52, 95.04], ["M9", 101.52, 101.04],
  ["M9", 92.88, 123.6], ["M9", 92.88, 129.6], ["M9", 92.88, 135.6], ["M9", 101.52, 123.6], ["M9", 101.52, 129.6], ["M9", 101.52, 135.6],
  ["M9", 92.88, 158.16], ["M9", 92.88, 164.16], ["M9", 92.88, 170.16], ["M9", 101.52, 158.16], ["M9", 101.52, 164.16], ["M9", 101.52, 170.16],
  ["M9", 92.88, 192.72], ["M9", 92.88, 198.72], ["M9", 92.88, 204.72], ["M9", 101.52, 192.72], ["M9", 101.52, 198.72], ["M9", 101.52, 204.72],
  ["M9", 92.88, 227.28], ["M9", 92.88, 233.28], ["M9", 92.88, 239.28], ["M9", 101.52, 227.28], ["M9", 101.52, 233.28], ["M9", 101.52, 239.28],
  ["M9", 92.88, 261.84], ["M9", 92.88, 267.84], ["M9", 92.88, 273.84], ["M9", 101.52, 261.84], ["M9", 101.52, 267.84], ["M9", 101.52, 273.84],
  ["M9", 92.88, 296.4], ["M9", 92.88, 302.4], ["M9", 92.88, 308.4], ["M9", 101.52, 296.4], ["M9", 101.52, 302.4], ["M9", 101.52, 308.4],
  ["M9", 92.88, 330.96], ["M9", 92.88, 336.96], ["M9", 92.88, 342.96], ["M9", 101.52, 330.96], ["M9", 101.52, 336.96], ["M9", 101.52, 342.96],
  ["M9", 92.88, 365.52], ["M9", 92.88, 371.52], ["M9", 92.88, 377.52], ["M9", 101.52, 365.52], ["M9", 101.52, 371.52], ["M9", 101.52, 377.52],
  ["M9", 127.44, 19.92], ["M9", 127.44, 25.92], ["M9", 127.44, 31.92], ["M9", 136.08, 19.92], ["M9", 136.08, 25.92], ["M9", 136.08, 31.92],
  ["M9", 127.44, 54.48], ["M9", 127.44, 60.48], ["M9", 127.44, 66.48], ["M9", 136.08, 54.48], ["M9", 136.08, 60.48], ["M9", 136.08, 66.48],
  ["M9", 127.44, 89.04], ["M9", 127.44, 95.04], ["M9", 127.44, 101.04], ["M9", 136.08, 89.04], ["M9", 136.08, 95.04], ["M9", 136.08, 101.04],
  ["M9", 127.44, 123.6], ["M9", 127.44, 129.6], ["M9", 127.44, 135.6], ["M9", 136.08, 123.6], ["M9", 136.08, 129.6], ["M9", 136.08, 135.6],
  ["M9", 127.44, 158.16], ["M9", 127.44, 164.16], ["M9", 127.44, 170.16], ["M9", 136.08, 158.16], ["M9", 136.08, 164.16], ["M9", 136.08, 170.16],
  ["M9", 127.44, 192.72], ["M9", 127.44, 198.72], ["M9", 127.44, 204.72], ["M9", 136.08, 192.72], ["M9", 136.08, 198.72], ["M9", 136.08, 204.72],
  ["M9", 127.44, 227.28], ["M9", 127.44, 233.28], ["M9", 127.44, 239.28], ["M9", 136.08, 227.28], ["M9", 136.08, 233.28], ["M9", 136.08, 239.28],
  ["M9", 127.44, 261.84], ["M9", 127.44, 267.84], ["M9", 127.44, 273.84], ["M9", 136.08, 261.84], ["M9", 136.08, 267.84], ["M9", 136.08, 273.84],
  ["M9", 127.44, 296.4], ["M9", 127.44, 302.4], ["M9", 127.44, 308.4], ["M9", 136.08, 296.4], ["M9", 136.08, 302.4], ["M9", 136.08, 308.4],
  ["M9", 127.44, 330.96], ["M9", 127.44, 336.96], ["M9", 127.44, 342.96], ["M9", 136.08, 330.96], ["M9", 136.08, 336.96], ["M9", 136.08, 342.96],
  ["M9", 127.44, 365.52], ["M9", 127.44, 371.52], ["M9", 127.44, 377.52], ["M9", 136.08, 365.52], ["M9", 136.08, 371.52], ["M9", 136.08, 377.52],
  ["M9", 162, 19.92], ["M9", 162, 25.92], ["M9", 162, 31.92], ["M9", 170.64, 19.92], ["M9", 170.64, 25.92], ["M9", 170.64, 31.92],
  ["M9", 162, 54.48], ["M9", 162, 60.48], ["M9", 162, 66.48], ["M9", 170.64, 54.48], ["M9", 170.64, 60.48], ["M9", 170.64, 66.48],
  ["M9", 162, 89.04], ["M9", 162, 95.04], ["M9", 162, 101.04], ["M9", 170.64, 89.04], ["M9", 170.64, 95.04], ["M9", 170.64, 101.04],
  ["M9", 162, 123.6], ["M9", 162, 129.6], ["M9", 162, 135.6], ["M9", 170.64, 123.6], ["M9", 170.64, 129.6], ["M9", 170.64, 135.6],
  ["M9", 162, 158.16], ["M9", 162, 164.16], ["M9", 162, 170.16], ["M9", 170.64, 158.16], ["M9", 170.64, 164.16], ["M9", 170.64, 170.16],
  ["M9", 162, 192.72], ["M9", 162, 198.72], ["M9", 162, 204.72], ["M9", 170.64, 192.72], ["M9", 170.64, 198.72], ["M9", 170.64, 204.72],
  ["M9", 162, 227.28], ["M9", 162, 233.28], ["M9", 162, 239.28], ["M9", 170.64, 227.28], ["M9", 170.64, 233.28], ["M9", 170.64, 239.28],
  ["M9", 162, 261.84], ["M9", 162, 267.84], ["M9", 162, 273.84], ["M9", 170.64, 261.84], ["M9", 170.64, 267.84], ["M9", 170.64, 273.84],
  ["M9", 162, 296.4], ["M9", 162, 302.4], ["M9", 162, 308.4], ["M9", 170.64, 296.4], ["M9", 170.64, 302.4], ["M9", 170.64, 308.4],
  ["M9", 162, 330.96], ["M9", 162, 336.96], ["M9", 162, 342.96], ["M9", 170.64, 330.96], ["M9", 170.64, 336.96], ["M9", 170.64, 342.96],
  ["M9", 162, 365.52], ["M9", 162, 371.52], ["M9", 162, 377.52], ["M9", 170.64, 365.52], ["M9", 170.64, 371.52], ["M9", 170.64, 377.52],
  ["M9", 196.56, 19.92], ["M9", 196.56, 25.92], ["M9", 196.56, 31.92], ["M9", 205.2, 19.92], ["M9", 205.2, 25.92], ["M9", 205.2, 31.92],
  ["M9", 196.56, 54.48], ["M9", 196.56, 60.48], ["M9", 196.56, 66.48], ["M9", 205.2, 54.48], ["M9", 205.2, 60.48], ["M9", 205.2, 66.48],
  ["M9", 196.56, 89.04], ["M9", 196.56, 95.04], ["M9", 196.56, 101.04], ["M9", 205.2, 89.04], ["M9", 205.2, 95.04], ["M9", 205.2, 101.04],
  ["M9", 196.56, 123.6], ["M9", 196.56, 129.6], ["M9", 196.56, 135.6], ["M9", 205.2, 123.6], ["M9", 205.2, 129.6], ["M9", 205.2, 135.6],
  ["M9", 196.56, 158.16], ["M9", 196.56, 164.16], ["M9", 196.56, 170.16], ["M9", 205.2, 158.16], ["M9", 205.2, 164.16], ["M9", 205.2, 170.16],
  ["M9", 196.56, 192.72], ["M9", 196.56, 198.72], ["M9", 196.56, 204.72], ["M9", 205.2, 192.72], ["M9", 205.2, 198.72], ["M9", 205.2, 204.72],
  ["M9", 196.56, 227.28], ["M9", 196.56, 233.28], ["M9", 196.56, 239.28], ["M9", 205.2, 227.28], ["M9", 205.2, 233.28], ["M9", 205.2, 239.28],
  ["M9", 196.56, 261.84], ["M9", 196.56, 267.84], ["M9", 196.56, 273.84], ["M9", 205.2, 261.84], ["M9", 205.2, 267.84], ["M9", 205.2, 273.84],
  ["M9", 196.56, 296.4], ["M9", 196.56, 302.4], ["M9", 196.56, 308.4], ["M9", 205.2, 296.4], ["M9", 205.2, 302.4], ["M9", 205.2, 308.4],
  ["M9", 196.56, 330.96], ["M9", 196.56, 336.96], ["M9", 196.56, 342.96], ["M9", 205.2, 330.96], ["M9", 205.2, 336.96], ["M9", 205.2, 342.96],
  ["M9", 196.56, 365.52], ["M9", 196.56, 371.52], ["M9", 196.56, 377.52], ["M9", 205.2, 365.52], ["M9", 205.2, 371.52], ["M9", 205.2, 377.52],
  ["M9", 231.12, 19.92], ["M9", 231.12, 25.92], ["M9", 231.12, 31.92], ["M9", 239.76, 19.92], ["M9", 239.76, 25.92], ["M9", 239.76, 31.92],
  ["M9", 231.12, 54.48], ["M9", 231.12, 60.48], ["M9", 231.12, 66.48], ["M9", 239.76, 54.48], ["M9", 239.76, 60.48], ["M9", 239.76, 66.48],
  ["M9", 231.12, 89.04], ["M9", 231.12, 95.04], ["M9", 231.12, 101.04], ["M9", 239.76, 89.04], ["M9", 239.76, 95.04], ["M9", 239.76, 101.04],
  ["M9", 231.12, 123.6], ["M9", 231.12, 129.6], ["M9", 231.12, 135.6], ["M9", 239.76, 123.6], ["M9", 239.76, 129.6], ["M9", 239.76, 135.6],
  ["M9", 231.12, 158.16], ["M9", 231.12, 164.16], ["M9", 231.12, 170.16], ["M9", 239.76, 158.16], ["M9", 239.76, 164.16], ["M9", 239.76, 170.16],
  ["M9", 231.12, 192.72], ["M9", 231.12, 198.72], ["M9", 231.12, 204.72], ["M9", 239.76, 192.72], ["M9", 239.76, 198.72], ["M9", 239.76, 204.72],
  ["M9", 231.12, 227.28], ["M9", 231.12, 233.28], ["M9", 231.12, 239.28], ["M9", 239.76, 227.28], ["M9", 239.76, 233.28], ["M9", 239.76, 239.28],
  ["M9", 231.12, 261.84], ["M9", 231.12, 267.84], ["M9", 231.12, 273.84], ["M9", 239.76, 261.84], ["M9", 239.76, 267.84], ["M9", 239.76, 273.84],
  ["M9", 231.12, 296.4], ["M9", 231.12, 302.4], ["M9", 231.12, 308.4], ["M9", 239.76, 296.4], ["M9", 239.76, 302.4], ["M9", 239.76, 308.4],
  ["M9", 231.12, 330.96], ["M9", 231.12, 336.96], ["M9", 231.12, 342.96], ["M9", 239.76, 330.96], ["M9", 239.76, 336.96], ["M9", 239.76, 342.96],
  ["M9", 231.12, 365.52], ["M9", 231.12, 371.52], ["M9", 231.12, 377.52], ["M9", 239.76, 365.52], ["M9", 239.76, 371.52], ["M9", 239.76, 377.52],
  ["M9", 265.68, 19.92], ["M9", 265.68, 25.92], ["M9", 265.68, 31.92], ["M9", 274.32, 19.92], ["M9", 274.32, 25.92], ["M9", 274.32, 31.92],
  ["M9", 265.68, 54.48], ["M9", 265.68, 60.48], ["M9", 265.68, 66.48], ["M9", 274.32, 54.48], ["M9", 274.32, 60.48], ["M9", 274.32, 66.48],
  ["M9", 265.68, 89.04], ["M9", 265.68, 95.04], ["M9", 265.68, 101.04], ["M9", 274.32, 89.04], ["M9", 274.32, 95.04], ["M9", 274.32, 101.04],
  ["M9", 265.68, 123.6], ["M9", 265.68, 129.6], ["M9", 265.68, 135.6], ["M9", 274.32, 123.6], ["M9", 274.32, 129.6], ["M9", 274.32, 135.6],
  ["M9", 265.68, 158.16], ["M9", 265.68, 164.16], ["M9", 265.68, 170.16], ["M9", 274.32, 158.16], ["M9", 274.32, 164.16], ["M9", 274.32, 170.16],
  ["M9", 265.68, 192.72], ["M9", 265.68, 198.72], ["M9", 265.68, 204.72], ["M9", 274.32, 192.72], ["M9", 274.32, 198.72], ["M9", 274.32, 204.72],
  ["M9", 265.68, 227.28], ["M9", 265.68, 233.28], ["M9", 265.68, 239.28], ["M9", 274.32, 227.28], ["M9", 274.32, 233.28], ["M9", 274.32, 239.28],
  ["M9", 265.68, 261.84], ["M9", 265.68, 267.84], ["M9", 265.68, 273.84], ["M9", 274.32, 261.84], ["M9", 274.32, 267.84], ["M9", 274.32, 273.84],
  ["M9", 265.68, 296.4], ["M9", 265.68, 302.4], ["M9", 265.68, 308.4], ["M9", 274.32, 296.4], ["M9", 274.32, 302.4], ["M9", 274.32, 308.4],
  ["M9", 265.68, 330.96], ["M9", 265.68, 336.96], ["M9", 265.68, 342.96], ["M9", 274.32, 330.96], ["M9", 274.32, 336.96], ["M9", 274.32, 342.96],
  ["M9", 265.68, 365.52], ["M9", 265.68, 371.52], ["M9", 265.68, 377.52], ["M9", 274.32, 365.52], ["M9", 274.32, 371.52], ["M9", 274.32, 377.52],
  ["M9", 300.24, 19.92], ["M9", 300.24, 25.92], ["M9", 300.24, 31.92], ["M9", 308.88, 19.92], ["M9", 308.88, 25.92], ["M9", 308.88, 31.92],
  ["M9", 300.24, 54.48], ["M9", 300.24, 60.48], ["M9", 300.24, 66.48], ["M9", 308.88, 54.48], ["M9", 308.88, 60.48], ["M9", 308.88, 66.48],
  ["M9", 300.24, 89.04], ["M9", 300.24, 95.04], ["M9", 300.24, 101.04], ["M9", 308.88, 89.04], ["M9", 308.88, 95.04], ["M9", 308.88, 101.04],
  ["M9", 300.24, 123.6], ["M9", 300.24, 129.6], ["M9", 300.24, 135.6], ["M9", 308.88, 123.6], ["M9", 308.88, 129.6], ["M9", 308.88, 135.6],
  ["M9", 300.24, 158.16], ["M9", 300.24, 164.16], ["M9", 300.24, 170.16], ["M9", 308.88, 158.16], ["M9", 308.88, 164.16], ["M9", 308.88, 170.16],
  ["M9", 300.24, 192.72], ["M9", 300.24, 198.72], ["M9", 300.24, 204.72], ["M9", 308.88, 192.72], ["M9", 308.88, 198.72], ["M9", 308.88, 204.72],
  ["M9", 300.24, 227.28], ["M9", 300.24, 233.28], ["M9", 300.24, 239.28], ["M9", 308.88, 227.28], ["M9", 308.88, 233.28], ["M9", 308.88, 239.28],
  ["M9", 300.24, 261.84], ["M9", 300.24, 267.84], ["M9", 300.24, 273.84], ["M9", 308.88, 261.84], ["M9", 308.88, 267.84], ["M9", 308.88, 273.84],
  ["M9", 300.24, 296.4], ["M9", 300.24, 302.4], ["M9", 300.24, 308.4], ["M9", 308.88, 296.4], ["M9", 308.88, 302.4], ["M9", 308.88, 308.4],
  ["M9", 300.24, 330.96], ["M9", 300.24, 336.96], ["M9", 300.24, 342.96], ["M9", 308.88, 330.96], ["M9", 308.88, 336.96], ["M9", 308.88, 342.96],
  ["M9", 300.24, 365.52], ["M9", 300.24, 371.52], ["M9", 300.24, 377.52], ["M9", 308.88, 365.52], ["M9", 308.88, 371.52], ["M9", 308.88, 377.52],
  ["M9", 334.8, 19.92], ["M9", 334.8, 25.92], ["M9", 334.8, 31.92], ["M9", 343.44, 19.92], ["M9", 343.44, 25.92], ["M9", 343.44, 31.92],
  ["M9", 334.8, 54.48], ["M9", 334.8, 60.48], ["M9", 334.8, 66.48], ["M9", 343.44, 54.48], ["M9", 343.44, 60.48], ["M9", 343.44, 66.48],
  ["M9", 334.8, 89.04], ["M9", 334.8, 95.04], ["M9", 334.8, 101.04], ["M9", 343.44, 89.04], ["M9", 343.44, 95.04], ["M9", 343.44, 101.04],
  ["M9", 334.8, 123.6], ["M9", 334.8, 129.6], ["M9", 334.8, 135.6], ["M9", 343.44, 123.6], ["M9", 343.44, 129.6], ["M9", 343.44, 135.6],
  ["M9", 334.8, 158.16], ["M9", 334.8, 164.16], ["M9", 334.8, 170.16], ["M9", 343.44, 158.16], ["M9", 343.44, 164.16], ["M9", 343.44, 170.16],
  ["M9", 334.8, 192.72], ["M9", 334.8, 198.72], ["M9", 334.8, 204.72], ["M9", 343.44, 192.72], ["M9", 343.44, 198.72], ["M9", 343.44, 204.72],
  ["M9", 334.8, 227.28], ["M9", 334.8, 233.28], ["M9", 334.8, 239.28], ["M9", 343.44, 227.28], ["M9", 343.44, 233.28], ["M9", 343.44, 239.28],
  ["M9", 334.8, 261.84], ["M9", 334.8, 267.84], ["M9", 334.8, 273.84], ["M9", 343.44, 261.84], ["M9", 343.44, 267.84], ["M9", 343.44, 273.84],
  ["M9", 334.8, 296.4], ["M9", 334.8, 302.4], ["M9", 334.8, 308.4], ["M9", 343.44, 296.4], ["M9", 343.44, 302.4], ["M9", 343.44, 308.4],
  ["M9", 334.8, 330.96], ["M9", 334.8, 336.96], ["M9", 334.8, 342.96], ["M9", 343.44, 330.96], ["M9", 343.44, 336.96], ["M9", 343.44, 342.96],
  ["M9", 334.8, 365.52], ["M9", 334.8, 371.52], ["M9", 334.8, 377.52], ["M9", 343.44, 365.52], ["M9", 343.44, 371.52], ["M9", 343.44, 377.52],
  ["M9", 369.36, 19.92], ["M9", 369.36, 25.92], ["M9", 369.36, 31.92], ["M9", 378, 19.92], ["M9", 378, 25.92], ["M9", 378, 31.92],
  ["M9", 369.36, 54.48], ["M9", 369.36, 60.48], ["M9", 369.36, 66.48], ["M9", 378, 54.48], ["M9", 378, 60.48], ["M9", 378, 66.48],
  ["M9", 369.36, 89.04], ["M9", 369.36, 95.04], ["M9", 369.36, 101.04], ["M9", 378, 89.04], ["M9", 378, 95.04], ["M9", 378, 101.04],
  ["M9", 369.36, 123.6], ["M9", 369.36, 129.6], ["M9", 369.36, 135.6], ["M9", 378, 123.6], ["M9", 378, 129.6], ["M9", 378, 135.6],
  ["M9", 369.36, 158.16], ["M9", 369.36, 164.16], ["M9", 369.36, 170.16], ["M9", 378, 158.16], ["M9", 378, 164.16], ["M9", 378, 170.16],
  ["M9", 369.36, 192.72], ["M9", 369.36, 198.72], ["M9", 369.36, 204.72], ["M9", 378, 192.72], ["M9", 378, 198.72], ["M9", 378, 204.72],
  ["M9", 369.36, 227.28], ["M9", 369.36, 233.28], ["M9", 369.36, 239.28], ["M9", 378, 227.28], ["M9", 378, 233.28], ["M9", 378, 239.28],
  ["M9", 369.36, 261.84], ["M9", 369.36, 267.84], ["M9", 369.36, 273.84], ["M9", 378, 261.84], ["M9", 378, 267.84], ["M9", 378, 273.84],
  ["M9", 369.36, 296.4], ["M9", 369.36, 302.4], ["M9", 369.36, 308.4], ["M9", 378, 296.4], ["M9", 378, 302.4], ["M9", 378, 308.4],
  ["M9", 369.36, 330.96], ["M9", 369.36, 336.96], ["M9", 369.36, 342.96], ["M9", 378, 330.96], ["M9", 378, 336.96], ["M9", 378, 342.96],
  ["M9", 369.36, 365.52], ["M9", 369.36, 371.52], ["M9", 369.36, 377.52], ["M9", 378, 365.52], ["M9", 378, 371.52], ["M9", 378, 377.52],
  ["M9", 403.92, 19.92], ["M9", 403.92, 25.92], ["M9", 403.92, 31.92], ["M9", 412.56, 19.92], ["M9", 412.56, 25.92], ["M9", 412.56, 31.92],
  ["M9", 403.92, 54.48], ["M9", 403.92, 60.48], ["M9", 403.92, 66.48], ["M9", 412.56, 54.48], ["M9", 412.56, 60.48], ["M9", 412.56, 66.48],
  ["M9", 403.92, 89.04], ["M9", 403.92, 95.04], ["M9", 403.92, 101.04], ["M9", 412.56, 89.04], ["M9", 412.56, 95.04], ["M9", 412.56, 101.04],
  ["M9", 403.92, 123.6], ["M9", 403.92, 129.6], ["M9", 403.92, 135.6], ["M9", 412.56, 123.6], ["M9", 412.56, 129.6], ["M9", 412.56, 135.6],
  ["M9", 403.92, 158.16], ["M9", 403.92, 164.16], ["M9", 403.92, 170.16], ["M9", 412.56, 158.16], ["M9", 412.56, 164.16], ["M9", 412.56, 170.16],
  ["M9", 403.92, 192.72], ["M9", 403.92, 198.72], ["M9", 403.92, 204.72], ["M9", 412.56, 192.72], ["M9", 412.56, 198.72], ["M9", 412.56, 204.72],
  ["M9", 403.92, 227.28], ["M9", 403.92, 233.28], ["M9", 403.92, 239.28], ["M9", 412.56, 227.28], ["M9", 412.56, 233.28], ["M9", 412.56, 239.28],
  ["M9", 403.92, 261.84], ["M9", 403.92, 267.84], ["M9", 403.92, 273.84], ["M9", 412.56, 261.84], ["M9", 412.56, 267.84], ["M9", 412.56, 273.84],
  ["M9", 403.92, 296.4], ["M9", 403.92, 302.4], ["M9", 403.92, 308.4], ["M9", 412.56, 296.4], ["M9", 412.56, 302.4], ["M9", 412.56, 308.4],
  ["M9", 403.92, 330.96], ["M9", 403.92, 336.96], ["M9", 403.92, 342.96], ["M9", 412.56, 330.96], ["M9", 412.56, 336.96], ["M9", 412.56, 342.96],
  ["M9", 403.92, 365.52], ["M9", 403.92, 371.52], ["M9", 403.92, 377.52], ["M9", 412.56, 365.52], ["M9", 412.56, 371.52], ["M9", 412.56, 377.52],
]
sources.VSS = [
  ["M9", 10.8, 37.2], ["M9", 10.8, 43.2], ["M9", 10.8, 49.2], ["M9", 19.44, 37.2], ["M9", 19.44, 43.2], ["M9", 19.44, 49.2],
  ["M9", 10.8, 71.76], ["M9", 10.8, 77.76], ["M9", 10.8, 83.76], ["M9", 19.44, 71.76], ["M9", 19.44, 77.76], ["M9", 19.44, 83.76],
  ["M9", 10.8, 106.32], ["M9", 10.8, 112.32], ["M9", 10.8, 118.32], ["M9", 19.44, 106.32], ["M9", 19.44, 112.32], ["M9", 19.44, 118.32],
  ["M9", 10.8, 140.88], ["M9", 10.8, 146.88], ["M9", 10.8, 152.88], ["M9", 19.44, 140.88], ["M9", 19.44, 146.88], ["M9", 19.44, 152.88],
  ["M9", 10.8, 175.44], ["M9", 10.8, 181.44], ["M9", 10.8, 187.44], ["M9", 19.44, 175.44], ["M9", 19.44, 181.44], ["M9", 19.44, 187.44],
  ["M9", 10.8, 210], ["M9", 10.8, 216], ["M9", 10.8, 222], ["M9", 19.44, 210], ["M9", 19.44, 216], ["M9", 19.44, 222],
  ["M9", 10.8, 244.56], ["M9", 10.8, 250.56], ["M9", 10.8, 256.56], ["M9", 19.44, 244.56], ["M9", 19.44, 250.56], ["M9", 19.44, 256.56],
  ["M9", 10.8, 279.12], ["M9", 10.8, 285.12], ["M9", 10.8, 291.12], ["M9", 19.44, 279.12], ["M9", 19.44, 285.12], ["M9", 19.44, 291.12],
  ["M9", 10.8, 313.68], ["M9", 10.8, 319.68], ["M9", 10.8, 325.68], ["M9", 19.44, 313.68], ["M9", 19.44, 319.68], ["M9", 19.44, 325.68],
  ["M9", 10.8, 348.24], ["M9", 10.8, 354.24], ["M9", 10.8, 360.24], ["M9", 19.44, 348.24], ["M9", 19.44, 354.24], ["M9", 19.44, 360.24],
  ["M9", 45.36, 37.2], ["M9", 45.36, 43.2], ["M9", 45.36, 49.2], ["M9", 54, 37.2], ["M9", 54, 43.2], ["M9", 54, 49.2],
  ["M9", 45.36, 71.76], ["M9", 45.36, 77.76], ["M9", 45.36, 83.76], ["M9", 54, 71.76], ["M9", 54, 77.76], ["M9", 54, 83.76],
  ["M9", 45.36, 106.32], ["M9", 45.36, 112.32], ["M9", 45.36, 118.32], ["M9", 54, 106.32], ["M9", 54, 112.32], ["M9", 54, 118.32],
  ["M9", 45.36, 140.88], ["M9", 45.36, 146.88], ["M9", 45.36, 152.88], ["M9", 54, 140.88], ["M9", 54, 146.88], ["M9", 54, 152.88],
  ["M9", 45.36, 175.44], ["M9", 45.36, 181.44], ["M9", 45.36, 187.44], ["M9", 54, 175.44], ["M9", 54, 181.44], ["M9", 54, 187.44],
  ["M9", 45.36, 210], ["M9", 45.36, 216], ["M9", 45.36, 222], ["M9", 54, 210], ["M9", 54, 216], ["M9", 54, 222],
  ["M9", 45.36, 244.56], ["M9", 45.36, 250.56], ["M9", 45.36, 256.56], ["M9", 54, 244.56], ["M9", 54, 250.56], ["M9", 54, 256.56],
  ["M9", 45.36, 279.12], ["M9", 45.36, 285.12], ["M9", 45.36, 291.12], ["M9", 54, 279.12], ["M9", 54, 285.12], ["M9", 54, 291.12],
  ["M9", 45.36, 313.68], ["M9", 45.36, 319.68], ["M9", 45.36, 325.68], ["M9", 54, 313.68], ["M9", 54, 319.68], ["M9", 54, 325.68],
  ["M9", 45.36, 348.24], ["M9", 45.36, 354.24], ["M9", 45.36, 360.24], ["M9", 54, 348.24], ["M9", 54, 354.24], ["M9", 54, 360.24],
  ["M9", 79.92, 37.2], ["M9", 79.92, 43.2], ["M9", 79.92, 49.2], ["M9", 88.56, 37.2], ["M9", 88.56, 43.2], ["M9", 88.56, 49.2],
  ["M9", 79.92, 71.76], ["M9", 79.92, 77.76], ["M9", 79.92, 83.76], ["M9", 88.56, 71.76], ["M9", 88.56, 77.76], ["M9", 88.56, 83.76],
  ["M9", 79.92, 106.32], ["M9", 79.92, 112.32], ["M9", 79.92, 118.32], ["M9", 88.56, 106.32], ["M9", 88.56, 112.32], ["M9", 88.56, 118.32],
  ["M9", 79.92, 140.88], ["M9", 79.92, 146.88], ["M9", 79.92, 152.88], ["M9", 88.56, 140.88], ["M9", 88.56, 146.88], ["M9", 88.56, 152.88],
  ["M9", 79.92, 175.44], ["M9", 79.92, 181.44], ["M9", 79.92, 187.44], ["M9", 88.56, 175.44], ["M9", 88.56, 181.44], ["M9", 88.56, 187.44],
  ["M9", 79.92, 210], ["M9", 79.92, 216], ["M9", 79.92, 222], ["M9", 88.56, 210], ["M9", 88.56, 216], ["M9", 88.56, 222],
  ["M9", 79.92, 244.56], ["M9", 79.92, 250.56], ["M9", 79.92, 256.56], ["M9", 88.56, 244.56], ["M9", 88.56, 250.56], ["M9", 88.56, 256.56],
  ["M9", 79.92, 279.12], ["M9", 79.92, 285.12], ["M9", 79.92, 291.12], ["M9", 88.56, 279.12], ["M9", 88.56, 285.12], ["M9", 88.56, 291.12],
  ["M9", 79.92, 313.68], ["M9", 79.92, 319.68], ["M9", 79.92, 325.68], ["M9", 88.56, 313.68], ["M9", 88.56, 319.68], ["M9", 88.56, 325.68],
  ["M9", 79.92, 348.24], ["M9", 79.92, 354.24], ["M9", 79.92, 360.24], ["M9", 88.56, 348.24], ["M9", 88.56, 354.24], ["M9", 88.56, 360.24],
  ["M9", 114.48, 37.2], ["M9", 114.48, 43.2], ["M9", 114.48, 49.2], ["M9", 123.12, 37.2], ["M9", 123.12, 43.2], ["M9", 123.12, 49.2],
  ["M9", 114.48, 71.76], ["M9", 114.48, 77.76], ["M9", 114.48, 83.76], ["M9", 123.12, 71.76], ["M9", 123.12, 77.76], ["M9", 123.12, 83.76],
  ["M9", 114.48, 106.32], ["M9", 114.48, 112.32], ["M9", 114.48, 118.32], ["M9", 123.12, 106.32], ["M9", 123.12, 112.32], ["M9", 123.12, 118.32],
  ["M9", 114.48, 140.88], ["M9", 114.48, 146.88], ["M9", 114.48, 152.88], ["M9", 123.12, 140.88], ["M9", 123.12, 146.88], ["M9", 123.12, 152.88],
  ["M9", 114.48, 175.44], ["M9", 114.48, 181.44], ["M9", 114.48, 187.44], ["M9", 123.12, 175.44], ["M9", 123.12, 181.44], ["M9", 123.12, 187.44],
  ["M9", 114.48, 210], ["M9", 114.48, 216], ["M9", 114.48, 222], ["M9", 123.12, 210], ["M9", 123.12, 216], ["M9", 123.12, 222],
  ["M9", 114.48, 244.56], ["M9", 114.48, 250.56], ["M9", 114.48, 256.56], ["M9", 123.12, 244.56], ["M9", 123.12, 250.56], ["M9", 123.12, 256.56],
  ["M9", 114.48, 279.12], ["M9", 114.48, 285.12], ["M9", 114.48, 291.12], ["M9", 123.12, 279.12], ["M9", 123.12, 285.12], ["M9", 123.12, 291.12],
  ["M9", 114.48, 313.68], ["M9", 114.48, 319.68], ["M9", 114.48, 325.68], ["M9", 123.12, 313.68], ["M9", 123.12, 319.68], ["M9", 123.12, 325.68],
  ["M9", 114.48, 348.24], ["M9", 114.48, 354.24], ["M9", 114.48, 360.24], ["M9", 123.12, 348.24], ["M9", 123.12, 354.24], ["M9", 123.12, 360.24],
  ["M9", 149.04, 37.2], ["M9", 149.04, 43.2], ["M9", 149.04, 49.2], ["M9", 157.68, 37.2], ["M9", 157.68, 43.2], ["M9", 157.68, 49.2],
  ["M9", 149.04, 71.76], ["M9", 149.04, 77.76], ["M9", 149.04, 83.76], ["M9", 157.68, 71.76], ["M9", 157.68, 77.76], ["M9", 157.68, 83.76],
  ["M9", 149.04, 106.32], ["M9", 149.04, 112.32], ["M9", 149.04, 118.32], ["M9", 157.68, 106.32], ["M9", 157.68, 112.32], ["M9", 157.68, 118.32],
  ["M9", 149.04, 140.88], ["M9", 149.04, 146.88], ["M9", 149.04, 152.88], ["M9", 157.68, 140.88], ["M9", 157.68, 146.88], ["M9", 157.68, 152.88],
  ["M9", 149.04, 175.44], ["M9", 149.04, 181.44], ["M9", 149.04, 187.44], ["M9", 157.68, 175.44], ["M9", 157.68, 181.44], ["M9", 157.68, 187.44],
  ["M9", 149.04, 210], ["M9", 149.04, 216], ["M9", 149.04, 222], ["M9", 157.68, 210], ["M9", 157.68, 216], ["M9", 157.68, 222],
  ["M9", 149.04, 244.56], ["M9", 149.04, 250.56], ["M9", 149.04, 256.56], ["M9", 157.68, 244.56], ["M9", 157.68, 250.56], ["M9", 157.68, 256.56],
  ["M9", 149.04, 279.12], ["M9", 149.04, 285.12], ["M9", 149.04, 291.12], ["M9", 157.68, 279.12], ["M9", 157.68, 285.12], ["M9", 157.68, 291.12],
  ["M9", 149.04, 313.68], ["M9", 149.04, 319.68], ["M9", 149.04, 325.68], ["M9", 157.68, 313.68], ["M9", 157.68, 319.68], ["M9", 157.68, 325.68],
  ["M9", 149.04, 348.24], ["M9", 149.04, 354.24], ["M9", 149.04, 360.24], ["M9", 157.68, 348.24], ["M9", 157.68, 354.24], ["M9", 157.68, 360.24],
  ["M9", 183.6, 37.2], ["M9", 183.6, 43.2], ["M9", 183.6, 49.2], ["M9", 192.24, 37.2], ["M9", 192.24, 43.2], ["M9", 192.24, 49.2],
  ["M9", 183.6, 71.76], ["M9", 183.6, 77.76], ["M9", 183.6, 83.76], ["M9", 192.24, 71.76], ["M9", 192.24, 77.76], ["M9", 192.24, 83.76],
  ["M9", 183.6, 106.32], ["M9", 183.6, 112.32], ["M9", 183.6, 118.32], ["M9", 192.24, 106.32], ["M9", 192.24, 112.32], ["M9", 192.24, 118.32],
  ["M9", 183.6, 140.88], ["M9", 183.6, 146.88], ["M9", 183.6, 152.88], ["M9", 192.24, 140.88], ["M9", 192.24, 146.88], ["M9", 192.24, 152.88],
  ["M9", 183.6, 175.44], ["M9", 183.6, 181.44], ["M9", 183.6, 187.44], ["M9", 192.24, 175.44], ["M9", 192.24, 181.44], ["M9", 192.24, 187.44],
  ["M9", 183.6, 210], ["M9", 183.6, 216], ["M9", 183.6, 222], ["M9", 192.24, 210], ["M9", 192.24, 216], ["M9", 192.24, 222],
  ["M9", 183.6, 244.56], ["M9", 183.6, 250.56], ["M9", 183.6, 256.56], ["M9", 192.24, 244.56], ["M9", 192.24, 250.56], ["M9", 192.24, 256.56],
  ["M9", 183.6, 279.12], ["M9", 183.6, 285.12], ["M9", 183.6, 291.12], ["M9", 192.24, 279.12], ["M9", 192.24, 285.12], ["M9", 192.24, 291.12],
  ["M9", 183.6, 313.68], ["M9", 183.6, 319.68], ["M9", 183.6, 325.68], ["M9", 192.24, 313.68], ["M9", 192.24, 319.68], ["M9", 192.24, 325.68],
  ["M9", 183.6, 348.24], ["M9", 183.6, 354.24], ["M9", 183.6, 360.24], ["M9", 192.24, 348.24], ["M9", 192.24, 354.24], ["M9", 192.24, 360.24],
  ["M9", 218.16, 37.2], ["M9", 218.16, 43.2], ["M9", 218.16, 49.2], ["M9", 226.8, 37.2], ["M9", 226.8, 43.2], ["M9", 226.8, 49.2],
  ["M9", 218.16, 71.76], ["M9", 218.16, 77.76], ["M9", 218.16, 83.76], ["M9", 226.8, 71.76], ["M9", 226.8, 77.76], ["M9", 226.8, 83.76],
  ["M9", 218.16, 106.32], ["M9", 218.16, 112.32], ["M9", 218.16, 118.32], ["M9", 226.8, 106.32], ["M9", 226.8, 112.32], ["M9", 226.8, 118.32],
  ["M9", 218.16, 140.88], ["M9", 218.16, 146.88], ["M9", 218.16, 152.88], ["M9", 226.8, 140.88], ["M9", 226.8, 146.88], ["M9", 226.8, 152.88],
  ["M9", 218.16, 175.44], ["M9", 218.16, 181.44], ["M9", 218.16, 187.44], ["M9", 226.8, 175.44], ["M9", 226.8, 181.44], ["M9", 226.8, 187.44],
  ["M9", 218.16, 210], ["M9", 218.16, 216], ["M9", 218.16, 222], ["M9", 226.8, 210], ["M9", 226.8, 216], ["M9", 226.8, 222],
  ["M9", 218.16, 244.56], ["M9", 218.16, 250.56], ["M9", 218.16, 256.56], ["M9", 226.8, 244.56], ["M9", 226.8, 250.56], ["M9", 226.8, 256.56],
  ["M9", 218.16, 279.12], ["M9", 218.16, 285.12], ["M9", 218.16, 291.12], ["M9", 226.8, 279.12], ["M9", 226.8, 285.12], ["M9", 226.8, 291.12],
  ["M9", 218.16, 313.68], ["M9", 218.16, 319.68], ["M9", 218.16, 325.68], ["M9", 226.8, 313.68], ["M9", 226.8, 319.68], ["M9", 226.8, 325.68],
  ["M9", 218.16, 348.24], ["M9", 218.16, 354.24], ["M9", 218.16, 360.24], ["M9", 226.8, 348.24], ["M9", 226.8, 354.24], ["M9", 226.8, 360.24],
  ["M9", 252.72, 37.2], ["M9", 252.72, 43.2], ["M9", 252.72, 49.2], ["M9", 261.36, 37.2], ["M9", 261.36, 43.2], ["M9", 261.36, 49.2],
  ["M9", 252.72, 71.76], ["M9", 252.72, 77.76], ["M9", 252.72, 83.76], ["M9", 261.36, 71.76], ["M9", 261.36, 77.76], ["M9", 261.36, 83.76],
  ["M9", 252.72, 106.32], ["M9", 252.72, 112.32], ["M9", 252.72, 118.32], ["M9", 261.36, 106.32], ["M9", 261.36, 112.32], ["M9", 261.36, 118.32],
  ["M9", 252.72, 140.88], ["M9", 252.72, 146.88], ["M9", 252.72, 152.88], ["M9", 261.36, 140.88], ["M9", 261.36, 146.88], ["M9", 261.36, 152.88],
  ["M9", 252.72, 175.44], ["M9", 252.72, 181.44], ["M9", 252.72, 187.44], ["M9", 261.36, 175.44], ["M9", 261.36, 181.44], ["M9", 261.36, 187.44],
  ["M9", 252.72, 210], ["M9", 252.72, 216], ["M9", 252.72, 222], ["M9", 261.36, 210], ["M9", 261.36, 216], ["M9", 261.36, 222],
  ["M9", 252.72, 244.56], ["M9", 252.72, 250.56], ["M9", 252.72, 256.56], ["M9", 261.36, 244.56], ["M9", 261.36, 250.56], ["M9", 261.36, 256.56],
  ["M9", 252.72, 279.12], ["M9", 252.72, 285.12], ["M9", 252.72, 291.12], ["M9", 261.36, 279.12], ["M9", 261.36, 285.12], ["M9", 261.36, 291.12],
  ["M9", 252.72, 313.68], ["M9", 252.72, 319.68], ["M9", 252.72, 325.68], ["M9", 261.36, 313.68], ["M9", 261.36, 319.68], ["M9", 261.36, 325.68],
  ["M9", 252.72, 348.24], ["M9", 252.72, 354.24], ["M9", 252.72, 360.24], ["M9", 261.36, 348.24], ["M9", 261.36, 354.24], ["M9", 261.36, 360.24],
  ["M9", 287.28, 37.2], ["M9", 287.28, 43.2], ["M9", 287.28, 49.2], ["M9", 295.92, 37.2], ["M9", 295.92, 43.2], ["M9", 295.92, 49.2],
  ["M9", 287.28, 71.76], ["M9", 287.28, 77.76], ["M9", 287.28, 83.76], ["M9", 295.92, 71.76], ["M9", 295.92, 77.76], ["M9", 295.92, 83.76],
  ["M9", 287.28, 106.32], ["M9", 287.28, 112.32], ["M9", 287.28, 118.32], ["M9", 295.92, 106.32], ["M9", 295.92, 112.32], ["M9", 295.92, 118.32],
  ["M9", 287.28, 140.88], ["M9", 287.28, 146.88], ["M9", 287.28, 152.88], ["M9", 295.92, 140.88], ["M9", 295.92, 146.88], ["M9", 295.92, 152.88],
  ["M9", 287.28, 175.44], ["M9", 287.28, 181.44], ["M9", 287.28, 187.44], ["M9", 295.92, 175.44], ["M9", 295.92, 181.44], ["M9", 295.92, 187.44],
  ["M9", 287.28, 210], ["M9", 287.28, 216], ["M9", 287.28, 222], ["M9", 295.92, 210], ["M9", 295.92, 216], ["M9", 295.92, 222],
  ["M9", 287.28, 244.56], ["M9", 287.28, 250.56], ["M9", 287.28, 256.56], ["M9", 295.92, 244.56], ["M9", 295.92, 250.56], ["M9", 295.92, 256.56],
  ["M9", 287.28, 279.12], ["M9", 287.28, 285.12], ["M9", 287.28, 291.12], ["M9", 295.92, 279.12], ["M9", 295.92, 285.12], ["M9", 295.92, 291.12],
  ["M9", 287.28, 313.68], ["M9", 287.28, 319.68], ["M9", 287.28, 325.68], ["M9", 295.92, 313.68], ["M9", 295.92, 319.68], ["M9", 295.92, 325.68],
  ["M9", 287.28, 348.24], ["M9", 287.28, 354.24], ["M9", 287.28, 360.24], ["M9", 295.92, 348.24], ["M9", 295.92, 354.24], ["M9", 295.92, 360.24],
  ["M9", 321.84, 37.2], ["M9", 321.84, 43.2], ["M9", 321.84, 49.2], ["M9", 330.48, 37.2], ["M9", 330.48, 43.2], ["M9", 330.48, 49.2],
  ["M9", 321.84, 71.76], ["M9", 321.84, 77.76], ["M9", 321.84, 83.76], ["M9", 330.48, 71.76], ["M9", 330.48, 77.76], ["M9", 330.48, 83.76],
  ["M9", 321.84, 106.32], ["M9", 321.84, 112.32], ["M9", 321.84, 118.32], ["M9", 330.48, 106.32], ["M9", 330.48, 112.32], ["M9", 330.48, 118.32],
  ["M9", 321.84, 140.88], ["M9", 321.84, 146.88], ["M9", 321.84, 152.88], ["M9", 330.48, 140.88], ["M9", 330.48, 146.88], ["M9", 330.48, 152.88],
  ["M9", 321.84, 175.44], ["M9", 321.84, 181.44], ["M9", 321.84, 187.44], ["M9", 330.48, 175.44], ["M9", 330.48, 181.44], ["M9", 330.48, 187.44],
  ["M9", 321.84, 210], ["M9", 321.84, 216], ["M9", 321.84, 222], ["M9", 330.48, 210], ["M9", 330.48, 216], ["M9", 330.48, 222],
  ["M9", 321.84, 244.56], ["M9", 321.84, 250.56], ["M9", 321.84, 256.56], ["M9", 330.48, 244.56], ["M9", 330.48, 250.56], ["M9", 330.48, 256.56],
  ["M9", 321.84, 279.12], ["M9", 321.84, 285.12], ["M9", 321.84, 291.12], ["M9", 330.48, 279.12], ["M9", 330.48, 285.12], ["M9", 330.48, 291.12],
  ["M9", 321.84, 313.68], ["M9", 321.84, 319.68], ["M9", 321.84, 325.68], ["M9", 330.48, 313.68], ["M9", 330.48, 319.68], ["M9", 330.48, 325.68],
  ["M9", 321.84, 348.24], ["M9", 321.84, 354.24], ["M9", 321.84, 360.24], ["M9", 330.48, 348.24], ["M9", 330.48, 354.24], ["M9", 330.48, 360.24],
  ["M9", 356.4, 37.2], ["M9", 356.4, 43.2], ["M9", 356.4, 49.2], ["M9", 365.04, 37.2], ["M9", 365.04, 43.2], ["M9", 365.04, 49.2],
  ["M9", 356.4, 71.76], ["M9", 356.4, 77.76], ["M9", 356.4, 83.76], ["M9", 365.04, 71.76], ["M9", 365.04, 77.76], ["M9", 365.04, 83.76],
  ["M9", 356.4, 106.32], ["M9", 356.4, 112.32], ["M9", 356.4, 118.32], ["M9", 365.04, 106.32], ["M9", 365.04, 112.32], ["M9", 365.04, 118.32],
  ["M9", 356.4, 140.88], ["M9", 356.4, 146.88], ["M9", 356.4, 152.88], ["M9", 365.04, 140.88], ["M9", 365.04, 146.88], ["M9", 365.04, 152.88],
  ["M9", 356.4, 175.44], ["M9", 356.4, 181.44], ["M9", 356.4, 187.44], ["M9", 365.04, 175.44], ["M9", 365.04, 181.44], ["M9", 365.04, 187.44],
  ["M9", 356.4, 210], ["M9", 356.4, 216], ["M9", 356.4, 222], ["M9", 365.04, 210], ["M9", 365.04, 216], ["M9", 365.04, 222],
  ["M9", 356.4, 244.56], ["M9", 356.4, 250.56], ["M9", 356.4, 256.56], ["M9", 365.04, 244.56], ["M9", 365.04, 250.56], ["M9", 365.04, 256.56],
  ["M9", 356.4, 279.12], ["M9", 356.4, 285.12], ["M9", 356.4, 291.12], ["M9", 365.04, 279.12], ["M9", 365.04, 285.12], ["M9", 365.04, 291.12],
  ["M9", 356.4, 313.68], ["M9", 356.4, 319.68], ["M9", 356.4, 325.68], ["M9", 365.04, 313.68], ["M9", 365.04, 319.68], ["M9", 365.04, 325.68],
  ["M9", 356.4, 348.24], ["M9", 356.4, 354.24], ["M9", 356.4, 360.24], ["M9", 365.04, 348.24], ["M9", 365.04, 354.24], ["M9", 365.04, 360.24],
  ["M9", 390.96, 37.2], ["M9", 390.96, 43.2], ["M9", 390.96, 49.2], ["M9", 399.6, 37.2], ["M9", 399.6, 43.2], ["M9", 399.6, 49.2],
  ["M9", 390.96, 71.76], ["M9", 390.96, 77.76], ["M9", 390.96, 83.76], ["M9", 399.6, 71.76], ["M9", 399.6, 77.76], ["M9", 399.6, 83.76],
  ["M9", 390.96, 106.32], ["M9", 390.96, 112.32], ["M9", 390.96, 118.32], ["M9", 399.6, 106.32], ["M9", 399.6, 112.32], ["M9", 399.6, 118.32],
  ["M9", 390.96, 140.88], ["M9", 390.96, 146.88], ["M9", 390.96, 152.88], ["M9", 399.6, 140.88], ["M9", 399.6, 146.88], ["M9", 399.6, 152.88],
  ["M9", 390.96, 175.44], ["M9", 390.96, 181.44], ["M9", 390.96, 187.44], ["M9", 399.6, 175.44], ["M9", 399.6, 181.44], ["M9", 399.6, 187.44],
  ["M9", 390.96, 210], ["M9", 390.96, 216], ["M9", 390.96, 222], ["M9", 399.6, 210], ["M9", 399.6, 216], ["M9", 399.6, 222],
  ["M9", 390.96, 244.56], ["M9", 390.96, 250.56], ["M9", 390.96, 256.56], ["M9", 399.6, 244.56], ["M9", 399.6, 250.56], ["M9", 399.6, 256.56],
  ["M9", 390.96, 279.12], ["M9", 390.96, 285.12], ["M9", 390.96, 291.12], ["M9", 399.6, 279.12], ["M9", 399.6, 285.12], ["M9", 399.6, 291.12],
  ["M9", 390.96, 313.68], ["M9", 390.96, 319.68], ["M9", 390.96, 325.68], ["M9", 399.6, 313.68], ["M9", 399.6, 319.68], ["M9", 399.6, 325.68],
  ["M9", 390.96, 348.24], ["M9", 390.96, 354.24], ["M9", 390.96, 360.24], ["M9", 399.6, 348.24], ["M9", 399.6, 354.24], ["M9", 399.6, 360.24],
]

# Unused APB bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the byte-address bits [1:0] are ignored, and every writable register is at most 16 bits wide at [15:0]"
