# Layer partition hit-cap routing markers

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl

set results $::env(RESULTS_DIR)
read_db $results/5_2_route.odb
set block [ord::get_db_block]

# Check the routes as sign-off does
# The router's own count was 0 on a layout where sign-off found 62 markers (run E2, routed around untouched
# nets held as special wires), so the stage does not rely on it. check_drc reports vary with the GCell grid,
# and sign-off counts a marker only where grids of three tile sizes all report it. The check drops every guide
# and changes the grid, so the database is not saved.
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
foreach net [$block getNets] {
  $net clearGuides
}
set die [$block getDieArea]
set grid [$block getGCellGrid]
set tiles {13.1 17 21.3}
set seen [dict create]
foreach tile $tiles {
  set step [expr {int($tile * [$block getDbUnitsPerMicron] / 7)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set report $::env(REPORTS_DIR)/5_2_route_markers_$tile.rpt
  drt::check_drc -output_file $report -marker_name "tile $tile"
  set file [open $report]
  set text [read $file]
  close $file
  foreach {-> type sources box layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    dict lappend seen [list $type [lsort $sources] $box $layer] $tile
  }
  puts "eco: check_drc on a $tile um grid wrote $report"
}

# Stop on any marker that every grid reports
set markers [dict filter $seen script {marker found} {
  expr {[llength $found] == [llength $tiles]}
}]
dict for {marker found} $markers {
  lassign $marker type sources box layer
  puts "eco: marker $type on $layer at $box: $sources"
}
if {[dict size $markers]} {
  error "eco: [dict size $markers] routing markers remain"
}
puts "eco: no routing marker on any of the three grids"
