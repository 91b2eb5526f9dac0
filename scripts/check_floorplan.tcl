# Floorplan and scan check

set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/hru_layer/settings.tcl"}]
source $settings
source [file join [file dirname $settings] ../common/pins.tcl]
source [file join [file dirname $settings] ../common/macros.tcl]
source [file join [file dirname $settings] ../common/scan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

puts "Checking [$block getName] against $settings"

# Outline
set die [$block getDieArea]
if {[microns [$die dx]] != [format %.3f $die_width] || [microns [$die dy]] != [format %.3f $die_height]} {
  fail "die is [microns [$die dx]] x [microns [$die dy]] um, not $die_width x $die_height um"
}

# Utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "Utilization %.1f%% (target %.0f%%, ceiling %.0f%%)" $utilization $utilization_target $utilization_ceiling]
if {$utilization > $utilization_ceiling} {
  fail [format "utilization %.1f%% is above the ceiling of %.0f%%" $utilization $utilization_ceiling]
}

# Ports on the edge, on a track of an allowed layer, in the committed order
set edge_coordinate [dict get [list west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]] $pin_edge]
set along_x [expr {$pin_edge in {west east}}]
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port [$bterm getName] has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        fail "port [$bterm getName] is on $layer, not on $pin_layers"
      }
      set touches [expr {$along_x ? ([$box xMin] == $edge_coordinate || [$box xMax] == $edge_coordinate) : \
        ([$box yMin] == $edge_coordinate || [$box yMax] == $edge_coordinate)}]
      if {!$touches} {
        fail "port [$bterm getName] is not on the $pin_edge edge"
      }
      set center [expr {$along_x ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      if {[nearest_track $layer $center] != $center} {
        fail "port [$bterm getName] at [microns $center] um is not on a $layer track"
      }
    }
  }
  lappend placed [list [$bterm getName] $center]
}
set order [lmap entry [lsort -integer -decreasing -index 1 $placed] {lindex $entry 0}]
if {!$along_x} {
  set order [lmap entry [lsort -integer -increasing -index 1 $placed] {lindex $entry 0}]
}
set committed [concat {*}[read_pin_order $pin_file]]
if {$order ne $committed} {
  foreach actual $order expected $committed {
    if {$actual ne $expected} {
      fail "pin order differs from $pin_file: found $actual where $expected belongs"
      break
    }
  }
}
puts "Checked [llength $placed] ports"

# Macros in their slots, clear of each other's halos
set halos {}
foreach assignment [slot_assignments $macro_slots] {
  lassign $assignment inst x y orientation halo
  set name [$inst getName]
  set location [$inst getLocation]
  if {[$inst getOrient] ne $orientation || $location ne [list $x $y]} {
    fail "$name is at [microns [lindex $location 0]] [microns [lindex $location 1]] [$inst getOrient],\
      not [microns $x] [microns $y] $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {$x % [ord::microns_to_dbu $grid]} {
    fail "$name has its origin off the [format %.2f $grid] um grid"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  lassign $halo left bottom right top
  lappend halos [list $inst [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach entry $halos {
  lassign $entry inst x_low y_low x_high y_high
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      fail "[$other getName] overlaps the halo of [$inst getName]"
    }
  }
}
puts "Checked [llength $halos] macros"

# Scan chains from scan_in to scan_out, one clock each, covering every scan flop
# A hop can pass through a port buffer and the hold buffers on both sides of it, eight in all on scan_in[0] of
# run R5, so the search goes 32 cells deep.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match ${::scan_out_port}* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
          }
        } elseif {[llength [lsearch -all -inline -exact [lmap pin [$inst getITerms] {$pin isInputSignal}] 1]] == 1} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next_nets [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm ${scan_in_port}\[$chain\]]
  set output [$block findBTerm ${scan_out_port}\[$chain\]]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain is missing its ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set clocks {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain is broken after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne $output} {
        fail "chain $chain ends at [$object getName], not [$output getName]"
      }
      break
    }
    if {[dict exists $chained $object]} {
      fail "chain $chain loops back to [$object getName]"
      break
    }
    dict set chained $object $chain
    dict set clocks [clock_root [$object findITerm CLK]] 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {[dict keys $clocks] ne [list $scan_clock]} {
    fail "chain $chain is clocked from [dict keys $clocks], not from $scan_clock alone"
  }
  puts "Chain $chain: $length flops"
}
if {[dict size $chained] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are on no chain"
}

# Routing layers
set ceiling [[$tech findLayer $top_routing_layer] getRoutingLevel]
set setting [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$setting > $ceiling || [$block getMaxRoutingLayer] > $ceiling} {
  fail "signal routing may reach above $top_routing_layer (setting $max_routing_layer,\
    database level [$block getMaxRoutingLayer])"
}

if {$failures} {
  puts "Floorplan check FAILED with $failures problems"
  exit 1
}
puts "Floorplan check passed"
