# Ordered edge pins

# Read a pin order file: one port or bus bit a line, groups split by blank lines, '#' starts a comment
proc read_pin_order {path} {
  set groups {}
  set group {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend group $line
    } elseif {[llength $group]} {
      lappend groups $group
      set group {}
    }
  }
  close $file
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# Nearest track of a layer to a coordinate in DBU: y for a horizontal layer, x for a vertical one
proc nearest_track {layer_name coordinate} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

# Place every port of an order file on one edge of the die, first at the north (or west) end. Layers alternate
# from slot to slot, groups are split by empty slots, and the center port lands at the middle of the edge.
proc place_edge_pins {path edge layers pitch gap center depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [ord::microns_to_dbu $pitch]

  # Number the slots
  set slots {}
  set slot 0
  foreach group [read_pin_order $path] {
    foreach name $group {
      dict set slots $name $slot
      incr slot
    }
    incr slot $gap
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $slots [$bterm getName]]} {
      error "Port [$bterm getName] is missing from $path"
    }
  }
  if {![dict exists $slots $center]} {
    error "Center port $center is missing from $path"
  }
  set center_slot [dict get $slots $center]

  # Place each port on the nearest track of its layer
  set half [expr {[ord::microns_to_dbu $depth] / 2}]
  dict for {name slot} $slots {
    if {[$block findBTerm $name] eq "NULL"} {
      error "Port $name in $path is not in the design"
    }
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set offset [expr {($slot - $center_slot) * $step}]
    if {$edge in {west east}} {
      set middle [expr {([$die yMin] + [$die yMax]) / 2}]
      set y [nearest_track $layer [expr {$middle - $offset}]]
      set x [expr {$edge eq "west" ? [$die xMin] + $half : [$die xMax] - $half}]
      set size [list $depth [ord::dbu_to_microns $width]]
    } else {
      set middle [expr {([$die xMin] + [$die xMax]) / 2}]
      set x [nearest_track $layer [expr {$middle + $offset}]]
      set y [expr {$edge eq "south" ? [$die yMin] + $half : [$die yMax] - $half}]
      set size [list [ord::dbu_to_microns $width] $depth]
    }
    place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size $size -force_to_die_boundary
  }
  puts "Placed [dict size $slots] ports on the $edge edge"
}
