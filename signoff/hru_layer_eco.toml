# Serles-HRU layer partition with the hit cap
include = "signoff/hru_layer.limits.toml"
design = "build/eco/src/designs/hru_layer.json"

# The layout is proved against the patched RTL's own synthesis, with the frozen partition's settings.
[files]
synth = "build/hru_layer_eco/1_synth.v"
odb = "build/hru_layer_eco/6_final.odb"
gds = "build/hru_layer_eco/6_final.gds"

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
reason = "scan flops and chains are added at placement, and the change's 15 registers are scan flops stitched into chain 0; scan_mode only opens the clock gates for shift"

# Partition budgets, the frozen partition's, since the top is reused around the same abstract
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
names = ["cfg_write_data[9]", "cfg_write_data[10]", "cfg_write_data[11]", "cfg_write_data[12]", "cfg_write_data[13]",
         "cfg_write_data[14]", "cfg_write_data[15]"]
reason = "the widest writable register is HIT_CAP at bits [8:0]; the port keeps all 16 bits of the spine's write data"

# The change against the frozen partition
# Only new cells are placed, into the room that the fill left, and every other cell of the start stays where it
# was. The start cells excepted below are the gates and the hold buffer that the patch left without a load: the
# old next-state logic of each walker's hop counter and the old read multiplexer of the configuration registers.
[frozen]
start = "build/hru_layer/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["g_walker[*].u_walker._267_", "g_walker[*].u_walker._278_", "g_walker[*].u_walker._335_", "u_cfg._432_",
          "u_cfg._433_", "u_cfg._435_", "u_cfg._436_", "u_cfg._437_", "u_cfg._438_", "u_cfg._439_", "u_cfg._440_",
          "u_cfg._441_", "u_cfg._442_", "u_cfg._443_", "u_cfg._445_", "u_cfg._446_", "u_cfg._447_", "u_cfg._448_",
          "u_cfg._450_", "u_cfg._451_", "u_cfg._452_", "u_cfg._453_", "u_cfg._455_", "u_cfg._456_", "u_cfg._457_",
          "u_cfg._458_", "u_cfg._459_", "u_cfg._460_", "u_cfg._461_", "u_cfg._462_", "u_cfg._463_", "u_cfg._464_",
          "u_cfg._465_", "u_cfg._467_", "u_cfg._468_", "u_cfg._469_", "u_cfg._470_", "u_cfg._471_", "u_cfg._473_",
          "u_cfg._475_", "u_cfg._476_", "u_cfg._477_", "u_cfg._478_", "u_cfg._479_", "u_cfg._481_", "u_cfg._483_",
          "u_cfg._484_", "u_cfg._485_", "u_cfg._486_", "u_cfg._487_", "u_cfg._489_", "u_cfg.hold3386"]
reason = "the hit cap is taken as an ECO on the signed-off partition, whose abstract the top reuses; the patch removes the gates that nothing reads any more"

# At most 2% of the frozen partition's 16,009 cells may be added or resized
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 320

# No cell of the start moves
[[goal]]
figure = "cells_moved"
max = 0
