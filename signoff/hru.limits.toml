# Serles-HRU top: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 of the spine

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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
figure = "bench_hits_per_cycle"    # sustained workload at four active walkers
min = 6.0

[[goal]]
figure = "bench_max_road_latency_cycles"   # road accepted to first hit out, no contention
max = 13

[[goal]]
figure = "die_area_um2"            # 423.36 x 390.42 um: two partition columns, the 60.48 um spine, 7.02 um channels
max = 165288.3
