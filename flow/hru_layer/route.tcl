# Layer partition routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

set ::clock_tree_built 1
open_corners $::env(RESULTS_DIR)/5_1_cts.odb $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Global routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
file mkdir $::env(REPORTS_DIR)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair slew and capacitance, then setup and hold, with global-route parasitics
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100

# Repair hold at the inputs against a tighter budget
# Global routing reads a long input net slower than extraction does, and the budgets' reference register comes
# out earlier once routed, so scan_in[1] lost 16 ps of hold from global route to the routed database and missed
# by 4.8 ps at sign-off (run R4). Inputs are repaired against a budget 20 ps tighter, which is then restored.
# Flat timing reads the paths from the scan inputs up to 20 ps later than the partition alone does, because the
# derate on the top's clock tree falls on the partition's side of the boundary. With the 20 ps alone, the
# partition's side of scan_in[2] and scan_in[3] came out 4 to 11 ps short in every copy (runs X4 and X5), so
# the scan inputs are repaired against a budget 20 ps tighter still.
set port_hold_extra 20.0
set scan_hold_extra 20.0
set budget_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$::outside -min [expr {$::input_min - $port_hold_extra}] $budget_inputs
set_input_delay {*}$::outside -min [expr {$::input_min - $port_hold_extra - $scan_hold_extra}] \
  [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_input_delay {*}$::outside -min $::input_min $budget_inputs

# Legalize the repair buffers and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion_repaired.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $::env(RESULTS_DIR)/5_1_grt.odb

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
  error "Global route leaves [join $misses {, }], so detailed routing is not started"
}

# Fill the rows first, so that the router sees the decap cells' metal
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Detailed routing
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "Nets are left unrouted"
}

# Antennas
# ASAP7 has no antenna rules, so this finds nothing unless the technology LEF changes.
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.rpt

# Keep a database with router violations apart from the stage's own
set report [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
report_design_area
if {$violations} {
  write_db $::env(RESULTS_DIR)/5_2_route_failed.odb
  error "Detailed routing left $violations violations"
}
save_stage 5_2_route $::env(SDC_FILE)
