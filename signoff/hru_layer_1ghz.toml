# Serles-HRU layer partition, 1 GHz grade
include = "signoff/hru_layer_1ghz.limits.toml"
design = "build/grade/hru_layer.json"

# The grade is built inside its patched copy of the project (make grade-source).
[files]
synth = "build/grade/src/build/hru_layer/1_synth.v"
odb = "build/grade/src/build/hru_layer/6_final.odb"
gds = "build/grade/src/build/hru_layer/6_final.gds"

# SCAN_CASE turns on each mode's case analysis on scan_en and scan_mode. The flow reads the same files without
# it, so that repair sees the shift paths.
[[mode]]
name = "func"
sdc = ["build/grade/src/flow/hru_layer/func.sdc"]
vars = { SCAN_CASE = "1" }

[[mode]]
name = "shift"
sdc = ["build/grade/src/flow/hru_layer/shift.sdc"]
vars = { SCAN_CASE = "1" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added at placement, and scan_mode only opens the clock gates for shift"

# Partition budgets at 1.000 ns, one set for all eight copies in both orientations
# The spine side of a partition input took up to 538 ps and the partition side up to 391 ps when the release's
# routed unit was timed flat at 1.000 ns, and 437 ps and 353 ps for outputs. The hold budgets are the release's,
# since hold does not depend on the period. The scan inputs take 480 ps, which leaves the partition 100 ps more of
# them: flat timing of the grade's unit (run A4) put the partition's side of a scan input 2 to 11 ps over its share
# while the spine side took at most 419 ps. Their entry comes first, since the first entry that matches binds.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.03, 0.48]
output_ns = [-0.11, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.03, 0.58]
output_ns = [-0.11, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.03, 4.0]
output_ns = [-0.11, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Spare configuration data
[[allow]]
what = "unread_input"
names = ["cfg_write_data[9]", "cfg_write_data[10]", "cfg_write_data[11]", "cfg_write_data[12]", "cfg_write_data[13]",
         "cfg_write_data[14]", "cfg_write_data[15]"]
reason = "the widest writable register is HIT_CAP at bits [8:0]; the port keeps all 16 bits of the spine's write data"
