# Serles-HRU layer partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 2% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeram_256x128 = 4.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"            # outline 176.04 x 88.02 um, the smallest 2:1 outline on the row grid that holds the table macro
max = 15495.1
