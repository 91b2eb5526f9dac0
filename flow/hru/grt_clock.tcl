# Top global routing and clock balance

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
source $flow/clocks.tcl
set build $::env(HRU_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
open_corners $build/5_1_cts.odb {estimate_parasitics -placement}
set_propagated_clock [all_clocks]

# Global routing
# The partitions' abstracts block M1 to M6 over their outlines, so spine signals reach them over the channels
# and on M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# Route the most critical tenth of the nets first and on the upper, less resistive layers. trk_ready crosses
# 290 um of spine to lane 0, and on the default layers it left -56 ps before repair and -43.9 ps after it
# (run U4); routed so, it keeps +29.9 ps before repair.
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose -resistance_aware \
  -critical_nets_percentage 10
estimate_parasitics -global_routing

# Balance the tree again on global-route parasitics
# Placement estimates cannot see wires that detour round the keep-out, which made row 1 arrive 40 ps late
# once extracted, so the delay chains are sized again here, and the new buffers routed incrementally.
source $build/5_1_cts_branches.tcl
set ::balance_parasitics global_routing
set ::delay_stage g
report_clock_arrivals
balance_clock_tree
estimate_parasitics -global_routing
report_clock_arrivals

# Clock trk_ready's capture registers later
# trk_ready enters at the south edge, and the lane registers that it reaches sit beside their partitions, up to
# 290 um north, so its path is mostly wire, while some lanes are clocked up to 18 ps before the clock's mean.
# Repair at global route left it at -0.4 ps, and routing lost 35 ps more (run T6). Registers that miss the
# repair's margin and those 35 ps are clocked later, staying 10 ps inside the port registers' limit.
set skew_buffers [delay_captures trk_ready [expr {$repair_setup_margin + $trk_setup_extra}] 10.0]
puts "grt: $skew_buffers delay buffers in front of trk_ready's capture registers"
estimate_parasitics -global_routing
report_clock_arrivals

report_stage 5_1_grt_before_repair

write_db $build/5_1_grt_clock.odb
puts "grt: wrote $build/5_1_grt_clock.odb"
