# Serles-HRU layer partition, 1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000; sign-off allows 1.5 times this

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 2% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The SRAMs' IR estimates of 2.0 and 4.5 mW hold at 900 MHz and scale with the clock
[power]
macro_mw = { fakeram7_256x32 = 2.23, fakeram_256x128 = 5.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"            # the 900 MHz outline, 176.04 x 88.02 um
max = 15495.1
