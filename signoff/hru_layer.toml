# Serles-HRU layer partition
include = "signoff/hru_layer.limits.toml"
design = "designs/hru_layer.json"

[files]
synth = "build/hru_layer/1_synth.v"
odb = "build/hru_layer/6_final.odb"
gds = "build/hru_layer/6_final.gds"

# SCAN_CASE turns on each mode's case analysis on scan_en and scan_mode. The flow reads the same files without
# it, so that repair sees the shift paths.
[[mode]]
name = "func"
sdc = ["flow/hru_layer/func.sdc"]
vars = { SCAN_CASE = "1" }

[[mode]]
name = "shift"
sdc = ["flow/hru_layer/shift.sdc"]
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

# Partition budgets, one set for all eight copies in both orientations
# The hold budgets carry the on-chip variation across the boundary that flat timing measured: inputs may change
# 30 ps before the mean clock arrival, and outputs hold for 110 ps after it. In shift the outside takes the
# tester's 3 ns and the crossing to the partition.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.03, 0.65]
output_ns = [-0.11, 0.65]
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
names = ["cfg_write_data[3]", "cfg_write_data[4]", "cfg_write_data[5]", "cfg_write_data[6]", "cfg_write_data[7]",
         "cfg_write_data[8]", "cfg_write_data[9]", "cfg_write_data[10]", "cfg_write_data[11]", "cfg_write_data[12]",
         "cfg_write_data[13]", "cfg_write_data[14]", "cfg_write_data[15]"]
reason = "the only writable register uses bits [2:0]; the port keeps all 16 bits for the spare addresses that the per-superstrip cap will use"
