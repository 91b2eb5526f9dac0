# Top detailed routing

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
set build $::env(HRU_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
open_corners $build/5_1_grt.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "The global-route database holds no routes"
}

# Fill the rows first, so that the router sees the decap cells' metal
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Detailed routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "Nets are left unrouted"
}

# Antennas
# ASAP7 has no antenna rules, so this finds nothing unless the technology LEF changes.
check_antennas -report_file $reports/5_2_route_antennas.rpt

# Keep a database with router violations apart from the stage's own
set report [open $reports/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
report_design_area
if {$violations} {
  write_db $build/5_2_route_failed.odb
  error "Detailed routing left $violations violations"
}
write_db $build/5_2_route.odb
puts "route: wrote $build/5_2_route.odb"
