# Serles-HRU top, 1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 of the spine; sign-off allows 1.5 times this

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The neighbours' launch and wire delays do not shrink with the clock, so the port budgets stay in ns.
# The ready ports keep the 900 MHz build's budgets: a fitter register drives trk_ready over the same boundary as
# a hit link, and hit_ready and road_ready reach their receivers over the same boundary as the fitter.
[[timing.port]]
name = ["trk_ready"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["hit_ready", "road_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["road_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["trk_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_min_hits_per_cycle"   # sustained workload at four active walkers
min = 6.0

[[goal]]
figure = "bench_max_road_latency_cycles"   # road accepted to first hit out, no contention
max = 13

[[goal]]
figure = "die_area_um2"            # the 900 MHz outline, 423.36 x 390.42 um
max = 165288.3
