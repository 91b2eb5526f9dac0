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

# Repeaters on long nets from the partitions' pins
# A partition's output pin drives the whole top-level wire to its loads, and slew repair cannot size it. Routed,
# the net from u_layer2's scan_out[1] to its port buffer, whose pins lie 137 um apart, read 367.4 ps of slew at
# SS against the 320 ps limit, which the routed change cannot mend, since it only swaps cells (run U6, first
# route). A net from a partition's output pin whose pins span more than this (um) gets a buffer halfway to its
# farthest load.
set repeater_span 100.0
set repeater_cell BUFx4_ASAP7_75t_L
proc partition_net_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hru_layer"} continue
    $inst getBBox
  }]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "hru_layer"} continue
    lassign [$driver getAvgXY] found x0 y0
    set span 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $span} {
        set span $distance
        set far [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $span} {
        set span $distance
        set far [list $x $y]
      }
    }
    if {$span <= $::repeater_span * $dbu} continue
    set x [expr {([lindex $far 0] + $x0) / 2}]
    set y [expr {([lindex $far 1] + $y0) / 2}]
    foreach box $partitions {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        error "The repeater of [$net getName] would stand inside a partition"
      }
    }
    insert_buffer -buffer_cell $::repeater_cell -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name partition_repeater
    puts [format "grt: repeater on %s from %s, pins %.1f um apart" [$net getName] \
      [[$driver getInst] getName]/[[$driver getMTerm] getName] [expr {double($span) / $dbu}]]
    incr count
  }
  return $count
}
puts "grt: [partition_net_repeaters] repeaters on nets from the partitions"

# Legalize the repair and repeater buffers and route their nets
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
