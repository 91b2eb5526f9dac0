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
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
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
report_stage 5_1_grt_before_repair

write_db $build/5_1_grt_clock.odb
puts "grt: wrote $build/5_1_grt_clock.odb"
