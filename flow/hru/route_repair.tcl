# Top detailed routing, second try on the nets that the router left with violations
# Outside the build: the top's detailed route ends with no marker since commit 07866ad keeps M7 vias off the
# partitions. Commit 15849c5 runs it from the 5_2_route.odb rule, through scripts/route_repair.sh.

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
set build $::env(HRU_BUILD)
set reports $build/reports
set ::clock_tree_built 1
open_corners $build/5_2_route_failed.odb
set block [ord::get_db_block]

# Nets named by the router's last report
# In run U5 the router left two shorts after 60 passes, where the M6 ends of clk_row_1's vias reached
# 0.2 um into u_layer2's blockage. Every other net is routed, so only the named nets lose their wires and are
# routed again along their guides.
set report [open $reports/5_2_route_drc.rpt]
set text [read $report]
close $report
set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
if {![llength $names]} {
  error "route: the router's report names no net"
}
foreach name $names {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    error "route: no net [string range $name 4 end] in the database"
  }
  odb::dbWire_destroy [$net getWire]
  puts "route: [string range $name 4 end] routed again"
}

# The router can stop at once on a pin without an access point (DRT-1231) on a net that kept its wires. The
# nets of the pins listed in REPAIR_PINS then lose their wires too (scripts/route_repair.sh adds them one try
# at a time).
if {[info exists ::env(REPAIR_PINS)]} {
  foreach pin [regexp -all -inline {\S+} $::env(REPAIR_PINS)] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route: no pin $pin with a net"
    }
    if {[[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      puts "route: [[$iterm getNet] getName] routed again, since $pin had no access point"
    }
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $reports/5_2_route_repair_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "Nets are left unrouted"
}
set report [open $reports/5_2_route_repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} {
  error "Detailed routing left $violations violations after the second try"
}
write_db $build/5_2_route.odb
puts "route: wrote $build/5_2_route.odb"
