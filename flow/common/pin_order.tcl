# Pin order for hand-off

# List each port with its edge, layer and centre, in order along each edge
set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

# Write them
set out [open $::env(PIN_ORDER) w]
puts $out "edge,port,layer,x_um,y_um"
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row edge along name layer x y
  puts $out [format "%s,%s,%s,%.3f,%.3f" $edge $name $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $out
puts "pin_order: wrote [llength $rows] pins to $::env(PIN_ORDER)"
