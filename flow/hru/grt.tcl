# Top global routing

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
source $flow/clocks.tcl
set build $::env(HRU_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
open_corners $build/5_1_grt_clock.odb {estimate_parasitics -global_routing}
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {![grt::have_routes]} {
  error "The clock balance database holds no global routes"
}

# Repair slew and capacitance, then setup and hold, with global-route parasitics
# Extraction read slews up to 18% above the global-route estimate on long spine nets, so slew is repaired
# with that much in hand.
repair_design -slew_margin $grt_slew_margin
# trk_ready's path is mostly wire, which extraction read 21 ps slower than the global route's estimate, and the
# routed tree clocked its capture registers 14 ps earlier against the reference register (run T6: -0.8 ps here,
# -36.0 ps routed), so its capture registers are repaired with 35 ps more margin.
set trk_captures {}
foreach pin [get_fanout -from [get_ports trk_ready] -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend trk_captures [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
  }
}
set_clock_uncertainty -setup [expr {35.0 + $trk_setup_extra}] $trk_captures
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
unset_clock_uncertainty -setup $trk_captures
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize the repair buffers and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage 5_1_grt

# Stop before detailed routing unless timing is nearly met at both corners
set misses {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$setup < $route_setup_floor} {
    lappend misses [format "setup %.1f ps at %s" $setup $corner]
  }
  if {$hold < $route_hold_floor} {
    lappend misses [format "hold %.1f ps at %s" $hold $corner]
  }
}
if {[llength $misses]} {
  write_db $build/5_1_grt_failed.odb
  error "Global route leaves [join $misses {, }], so detailed routing is not started"
}
write_db $build/5_1_grt.odb
puts "route: wrote $build/5_1_grt.odb"
