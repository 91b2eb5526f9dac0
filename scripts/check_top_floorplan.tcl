# Top floorplan and scan check

set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/hru/settings.tcl"}]
source $settings
source [file join [file dirname $settings] ../common/scan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc on_grid {value} {
  expr {$value % round($::grid * $::dbu) == 0}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

puts "Checking [$block getName] against $settings"

# Outline
set die [$block getDieArea]
if {[microns [$die dx]] != [format %.3f $die_width] || [microns [$die dy]] != [format %.3f $die_height]} {
  fail "die is [microns [$die dx]] x [microns [$die dy]] um, not $die_width x $die_height um"
}
set axis [expr {[$die xMax] / 2}]
set spine_west [expr {$axis - round($spine_width * $dbu / 2)}]
set spine_east [expr {$axis + round($spine_width * $dbu / 2)}]

# Partitions
# Layers 0 to 3 face east from the west column (MY), layers 4 to 7 face west (R0), north to south. Each
# abuts the spine, and its origin on the spine side and its south edge lie on the grid.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hru_layer"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> layer]} {
    fail "cannot read the layer of [$inst getName]"
    continue
  }
  set box [$inst getBBox]
  set row [expr {3 - $layer % 4}]
  set expected_y [expr {round(($first_row + $row * $row_pitch) * $dbu)}]
  if {$layer < 4} {
    set expected [list MY $spine_west]
    set found [list [$inst getOrient] [$box xMax]]
  } else {
    set expected [list R0 $spine_east]
    set found [list [$inst getOrient] [$box xMin]]
  }
  if {$found ne $expected || [$box yMin] != $expected_y} {
    fail "[$inst getName] is [lindex $found 0] with its spine edge at [microns [lindex $found 1]] and its\
      south edge at [microns [$box yMin]], not [lindex $expected 0] at [microns [lindex $expected 1]] and\
      [microns $expected_y]"
  }
  if {![on_grid [lindex $found 1]] || ![on_grid [$box yMin]]} {
    fail "[$inst getName] is off the $grid um grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  dict set partitions $layer $inst
}
if {[dict size $partitions] != 8} {
  fail "found [dict size $partitions] partitions, not 8"
}
puts "Checked [dict size $partitions] partitions"

# Channels
# Partitions in one column are at most max_channel apart, and no cell sits outside the spine.
foreach column {{0 1 2 3} {4 5 6 7}} {
  foreach north [lrange $column 0 end-1] south [lrange $column 1 end] {
    if {![dict exists $partitions $north] || ![dict exists $partitions $south]} continue
    set gap [expr {[[[dict get $partitions $north] getBBox] yMin] - [[[dict get $partitions $south] getBBox] yMax]}]
    if {$gap > round($max_channel * $dbu) || $gap < 0} {
      fail "the channel between layers $north and $south is [microns $gap] um"
    }
  }
}
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  if {[$box xMin] < $spine_west || [$box xMax] > $spine_east} {
    incr outside
    if {$outside <= 5} {
      fail "[$inst getName] lies outside the spine at [microns [$box xMin]] [microns [$box yMin]]"
    }
  }
}
if {$outside > 5} {
  fail "[expr {$outside - 5}] more cells lie outside the spine"
}

# Sensor keep-out
set half_width [expr {[lindex $sensor_size 0] / 2.0 + $sensor_halo}]
set half_height [expr {[lindex $sensor_size 1] / 2.0 + $sensor_halo}]
set center_y [expr {$sensor_height * $die_height}]
lassign [list [expr {$axis - round($half_width * $dbu)}] [expr {round(($center_y - $half_height) * $dbu)}] \
  [expr {$axis + round($half_width * $dbu)}] [expr {round(($center_y + $half_height) * $dbu)}]] x1 y1 x2 y2
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    set hard 1
  }
}
if {!$hard} {
  fail "no hard placement blockage covers the keep-out"
}
foreach name $sensor_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= $x1 && [$box yMin] <= $y1 &&
        [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no $name routing blockage covers the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
    fail "row [$row getName] runs through the keep-out"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] in $sensor_layers && [overlaps $box $x1 $y1 $x2 $y2]} {
        fail "[$net getName] has [[$box getTechLayer] getName] in the keep-out"
      }
    }
  }
}
# Check the signal wires too, once the design is routed. A wire or via whose box reaches into the keep-out
# fails, whatever its layer, because signals stop at M7 and the keep-out blocks M1 to M7.
set routed 0
set intruders 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      if {[overlaps [$shape cget -shape] $x1 $y1 $x2 $y2]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    incr intruders
    if {$intruders <= 5} {
      fail "[$net getName] is routed through the keep-out"
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more nets are routed through the keep-out"
}
puts "Checked the keep-out at [microns $x1] [microns $y1] [microns $x2] [microns $y2], with $routed routed nets"

# Ports
# Every port is on the spine's stretch of the north or south edge, on a track of the pin layer. On the north
# edge the west links come before the road input, which comes before the east links, with clk on the axis. On
# the south edge the fitter lanes are in layer order, with scan to the west and APB to the east.
set track_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_pitch
set position {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge none
  }
  set wanted [expr {[regexp {^(hit_|road_|clk$|rst_n$)} $name] ? "north" : "south"}]
  if {$edge ne $wanted} {
    fail "port $name is on the $edge edge, not the $wanted edge"
  }
  if {$layer ne $pin_layer} {
    fail "port $name is on $layer, not $pin_layer"
  }
  if {($center - $track_origin) % $track_pitch != 0} {
    fail "port $name at [microns $center] um is not on a $pin_layer track"
  }
  if {[$box xMin] < $spine_west || [$box xMax] > $spine_east} {
    fail "port $name at [microns $center] um is not above or below the spine"
  }
  dict set position $name $center
}

proc matching {pattern} {
  set names [lsearch -all -inline -regexp [dict keys $::position] $pattern]
  if {![llength $names]} {
    fail "no port matches $pattern"
  }
  return $names
}

proc west_of {first second} {
  set east_end [tcl::mathfunc::max {*}[lmap name $first {dict get $::position $name}]]
  set west_end [tcl::mathfunc::min {*}[lmap name $second {dict get $::position $name}]]
  if {$east_end >= $west_end} {
    fail "[lindex $first 0] and its group do not all lie west of [lindex $second 0] and its group"
  }
}

proc link {layer} {
  set names [list "hit_valid\[$layer\]" "hit_ready\[$layer\]" "hit_eoe\[$layer\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "hit_data\[[expr {32 * $layer + $bit}]\]"
  }
  return $names
}

proc lane {layer} {
  set names {}
  for {set bit 0} {$bit < 28} {incr bit} {
    lappend names "trk_lane\[[expr {28 * $layer + $bit}]\]"
  }
  return $names
}

foreach layer {0 1 2 4 5 6} {
  west_of [link $layer] [link [expr {$layer + 1}]]
}
west_of [link 3] [matching {^road_}]
west_of [matching {^road_}] [link 4]
if {abs([dict get $position clk] - $axis) > $pin_tracks * $track_pitch} {
  fail "clk is [microns [expr {[dict get $position clk] - $axis}]] um off the spine axis"
}
for {set layer 0} {$layer < 7} {incr layer} {
  west_of [lane $layer] [lane [expr {$layer + 1}]]
}
west_of [matching {^(scan_|test_mode)}] [matching {^trk_}]
west_of [matching {^trk_}] [matching {^(apb_|pclk$|presetn$)}]
puts "Checked [dict size $position] ports"

# Routing layers
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_signal} {
  fail "signal routing is set to level [$block getMaxRoutingLayer], not $max_routing_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set limit [[$tech findLayer M9] getRoutingLevel]
  } else {
    set limit $top_signal
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit} {
        fail "[$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# Scan chains
# Chains 0 to 31 pass from the ports to the partitions and back. The spine's chains start and end at their
# ports, cover every spine flop once, keep to one clock, and never end on a synchronizer's first stage.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          if {[string match scan_in* $pin]} {
            lappend found [list block "[$inst getName]/$pin"]
          }
        } elseif {[is_scan_flop $inst]} {
          if {$pin eq "SI"} {
            lappend found [list flop $inst]
          }
        } else {
          set inputs 0
          foreach other [$inst getITerms] {
            incr inputs [$other isInputSignal]
          }
          if {$inputs == 1} {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next_nets [$other getNet]
              }
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

for {set layer 0} {$layer < 8} {incr layer} {
  if {![dict exists $partitions $layer]} continue
  set inst [dict get $partitions $layer]
  for {set chain 0} {$chain < 4} {incr chain} {
    set index [expr {4 * $layer + $chain}]
    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [expr {$input eq "NULL" ? {} : [scan_loads $input]}]
    if {$loads ne [list [list block "[$inst getName]/scan_in\[$chain\]"]]} {
      fail "scan_in\[$index\] reaches $loads, not [$inst getName]/scan_in\[$chain\]"
    }
    set output [[$inst findITerm "scan_out\[$chain\]"] getNet]
    set loads [expr {$output eq "NULL" ? {} : [scan_loads $output]}]
    if {[lsearch -exact -index 1 $loads "scan_out\[$index\]"] < 0} {
      fail "[$inst getName]/scan_out\[$chain\] does not reach scan_out\[$index\]"
    }
  }
}

set spine_flops 0
foreach inst [$block getInsts] {
  incr spine_flops [is_scan_flop $inst]
}
set chained {}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [expr {$core_first_chain + $chain}] clk
}
for {set chain 0} {$chain < $apb_chains} {incr chain} {
  lappend chains [expr {$apb_first_chain + $chain}] pclk
}
foreach {index clock} $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index is broken after $length flops at $last ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        fail "chain $index ends at $object"
      }
      break
    }
    if {$kind ne "flop" || [dict exists $chained $object]} {
      fail "chain $index runs into [expr {$kind eq "flop" ? [$object getName] : $object}] again or elsewhere"
      break
    }
    dict set chained $object $index
    dict set clocks [clock_root [$object findITerm CLK]] 1
    set last [$object getName]
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {[dict keys $clocks] ne [list $clock]} {
    fail "chain $index is clocked from [dict keys $clocks], not from $clock alone"
  }
  if {[regexp {/stage1[^/]*$} $last]} {
    fail "chain $index ends on the synchronizer stage $last"
  }
  puts "Chain $index: $length flops on $clock"
}
if {[dict size $chained] != $spine_flops} {
  fail "[expr {$spine_flops - [dict size $chained]}] of $spine_flops spine scan flops are on no chain"
}

if {$failures} {
  puts "Top floorplan check FAILED with $failures problems"
  exit 1
}
puts "Top floorplan check passed"
