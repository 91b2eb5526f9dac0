# Layer partition hit-cap change

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

set results $::env(RESULTS_DIR)
set ::clock_tree_built 1
open_corners $results/5_0_frozen.odb $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc is_physical {inst} {
  set master [$inst getMaster]
  expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]}
}

proc plain {name} {
  string map {\\ {}} $name
}

# Count the frozen cells and set the change's budget
set frozen_cells [dict create]
set frozen_masters [dict create]
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    dict set frozen_cells [$inst getName] $inst
    dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
  }
}
set eco_limit [expr {int(0.02 * [dict size $frozen_cells])}]
puts "eco: the frozen partition has [dict size $frozen_cells] cells, so the change may add or resize $eco_limit"

# Take out the fill, which the rows get back before detailed routing
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [string match DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: removed $fill fill and decap cells"

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# Track every net that the change reroutes from here on
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Nets whose pins change, by name
set ::touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc rewire {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Apply the patch
source $::env(ECO_PATCH)
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [plain [$inst getName]] $inst
}
set created [dict create]

proc new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [string map {[ \\[ ] \\]} $name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[string tolower [[$iterm getMTerm] getName]]]
      $iterm connect $net
      touch $net
    }
  }
  dict set ::created $name $inst
  return $inst
}

# New registers become scan flops of the same edge, drive and threshold voltage at once
foreach register $eco_registers {
  lassign $register name master
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    error "eco: $name ($master) has no scan equivalent"
  }
  new_cell $name SDF${edge}x${drive}_$suffix
}
foreach gate $eco_gates {
  new_cell {*}$gate
}
puts "eco: created [llength $eco_registers] scan flops and [llength $eco_gates] gates"

# Net that carries a source of the patch
set ties [dict create]
proc source_net {what} {
  lassign $what kind name pin
  switch $kind {
    pin {
      set inst [dict get $::cells $name]
    }
    new {
      set inst [dict get $::created $name]
    }
    port {
      return [port_source $name]
    }
    tie {
      if {![dict exists $::ties $name]} {
        set cell [expr {$name ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}]
        set inst [new_cell eco_tie_$name [lindex $cell 0]]
        dict set ::ties $name [[$inst findITerm [lindex $cell 1]] getNet]
      }
      return [dict get $::ties $name]
    }
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin drives no net"
  }
  return $net
}

# An input port feeds the logic through its buffer, which a port that was not read yet gets now
proc port_source {name} {
  set net [port_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    set buffer [buffer_port $name [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
    dict set ::created [$buffer getName] $buffer
    touch $net
    return [[single_output $buffer] getNet]
  }
  if {[llength $loads] == 1 && [is_single_buffer [[lindex $loads 0] getInst]]} {
    return [[single_output [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# Connect the new cells
foreach connection $eco_connections {
  lassign $connection name pin what
  set inst [dict get $created $name]
  rewire [$inst findITerm $pin] [source_net $what]
}

# Move the changed register inputs onto their new logic
set old_nets {}
set rewired {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin what
  set iterm [[dict get $cells $name] findITerm $pin]
  lappend rewired [[dict get $cells $name] getName]
  lappend old_nets [[$iterm getNet] getName]
  rewire $iterm [source_net $what]
}
puts "eco: moved [llength $eco_endpoints] register inputs"

# Sweep the gates that nothing reads any more
proc is_read {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [is_read $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [is_physical $inst]} {
      continue
    }
    set outputs {}
    set read 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
        set read [expr {$read || [is_read [$pin getNet]]}]
      }
    }
    if {$read} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        touch [$pin getNet]
        lappend pending [[$pin getNet] getName]
      }
    }
    lappend removed [$inst getName]
    dict unset frozen_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        dict unset ::touched [$output getName]
        odb::dbNet_destroy $output
      }
    }
  }
}
puts "eco: swept [llength $removed] cells that nothing reads: [join $removed { }]"

# Start each new cell at the mean of the cells it connects to
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set new_cells [dict values $created]
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([dict exists $created [plain [$neighbour getName]]] &&
            ![dict exists $placed [$neighbour getName]])} {
          continue
        }
        lassign [pin_point $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {min(max(int($sum_x / $count), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(int($sum_y / $count), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $new_cells]} {
  error "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells connect to nothing placed"
}

# Leaves of the ungated clock tree
proc ungated_leaves {port_name} {
  set leaves [dict create]
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        continue
      }
      if {[is_scan_flop $inst]} {
        dict set leaves [$net getName] 1
      } elseif {([string match BUF* $name] || [string match INV* $name]) && [[single_output $inst] getNet] ne "NULL"} {
        lappend nets [[single_output $inst] getNet]
      }
    }
  }
  return $leaves
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Clock each new flop from the leaf of its nearest ungated neighbour, and give it that neighbour's scan enable
set leaves [ungated_leaves $scan_clock]
set neighbours {}
foreach inst [dict values $frozen_cells] {
  if {[is_scan_flop $inst] && [dict exists $leaves [[[$inst findITerm CLK] getNet] getName]]} {
    lappend neighbours $inst
  }
}
set new_flops {}
foreach inst $new_cells {
  if {[is_scan_flop $inst]} {
    lappend new_flops $inst
  }
}
foreach flop $new_flops {
  set nearest [lindex $neighbours 0]
  foreach other $neighbours {
    if {[distance $flop $other] < [distance $flop $nearest]} {
      set nearest $other
    }
  }
  rewire [$flop findITerm CLK] [[$nearest findITerm CLK] getNet]
  rewire [$flop findITerm SE] [[$nearest findITerm SE] getNet]
  puts "eco: [$flop getName] clocked from [[[$flop findITerm CLK] getNet] getName] beside [$nearest getName]"
}

# Flop whose output reaches a scan input, through buffers and inverters
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name]} {
      return ""
    }
    set net [[single_input $inst] getNet]
  }
  return ""
}

# Put the new flops into the chain between the neighbours nearest to them
# The first new flop takes the old hop's net after its hold buffers, so that nothing in the old chain is left
# without a load.
set best ""
set best_cost Inf
foreach inst $neighbours {
  set scan_input [$inst findITerm SI]
  set previous [scan_source [$scan_input getNet]]
  if {$previous eq ""} {
    continue
  }
  set cost [expr {[tcl::mathfunc::min {*}[lmap flop $new_flops {distance $flop $previous}]] +
    [tcl::mathfunc::min {*}[lmap flop $new_flops {distance $flop $inst}]]}]
  if {$cost < $best_cost} {
    set best $inst
    set best_cost $cost
    set best_previous $previous
  }
}
set order {}
set current $best_previous
set left $new_flops
while {[llength $left]} {
  set next [lindex $left 0]
  foreach flop $left {
    if {[distance $flop $current] < [distance $next $current]} {
      set next $flop
    }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set current $next
}
set hop [[$best findITerm SI] getNet]
foreach flop $order {
  rewire [$flop findITerm SI] $hop
  set hop [[$flop findITerm QN] getNet]
}
rewire [$best findITerm SI] $hop
puts "eco: stitched [llength $order] flops between [$best_previous getName] and [$best getName]"

# Trace each chain back from its output port and count its flops
proc chain_length {chain} {
  set net [[[ord::get_db_block] findBTerm scan_out\[$chain\]] getNet]
  set flops 0
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        error "eco: chain $chain starts at [$driver getName]"
      }
      return $flops
    }
    if {$kind ne "pin"} {
      error "eco: chain $chain is open at [$net getName]"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[single_input $inst] getNet]
    }
    if {$flops > 100000} {
      error "eco: chain $chain loops"
    }
  }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [chain_length $chain]
}
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [is_scan_flop $inst]
}
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  error "eco: the chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}
puts "eco: chain lengths $lengths"

# Write the chain lengths in the form of the frozen flow's scan, stitch and tree logs
file mkdir $results/scan_logs
set log [open $results/scan_logs/3_scan.log w]
puts $log "eco: [expr {$scan_flops - [llength $new_flops]}] frozen scan flops and [llength $new_flops] new ones"
puts $log "Swapped $scan_flops flops for scan flops"
close $log
set log [open $results/scan_logs/4_stitch.log w]
puts $log "Chain lengths: $lengths"
close $log
set log [open $results/scan_logs/5_1_cts.log w]
puts $log "restitch: clk chains from 0: $lengths, 0 scan buffers removed"
close $log

# Supplies of the new cells
global_connect

# Nets that the change drew or rewired
proc changed_nets {} {
  set nets $::touched
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::frozen_cells [$inst getName]] || [is_physical $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return $nets
}

# Read the frozen extraction for every net that the change leaves alone, and estimates for the rest
proc read_parasitics {estimate} {
  estimate_parasitics $estimate
  set drop [dict create]
  dict for {name value} [changed_nets] {
    dict set drop [plain $name] 1
  }
  set existing [dict create]
  foreach net [$::block getNets] {
    dict set existing [plain [$net getName]] 1
  }
  set spef $::env(RESULTS_DIR)/5_1_eco_kept.spef
  set in [open $::env(RESULTS_DIR)/5_0_frozen.spef]
  set out [open $spef w]
  set names [dict create]
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [plain $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [plain $key]}]
      set skip [expr {[dict exists $drop $name] || ![dict exists $existing $name]}]
      incr dropped $skip
    }
    if {!$skip} {
      puts $out $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in
  close $out
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "eco: frozen extraction kept for all nets but $dropped changed ones"
}

# Legalize the new cells with every cell of the start locked in place, and route their nets globally
proc place_and_route_change {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  set rerouted 0
  dict for {name value} [changed_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: removed the wires of $rerouted changed nets"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_eco_congestion.rpt
}

place_and_route_change
read_parasitics -placement
report_stage 5_1_eco_before_repair

# Repair the change alone
# The flow's setup and hold margins go onto the clock uncertainty at the change's registers only, because the
# frozen endpoints were signed off without them and a margin there would buffer the whole partition. The new
# flops take 12 ps more hold, because their clock leaves are estimated from placement here and read later at
# global route. With the flow's margin alone, the cap's registers came out with 4 ps of hold from cfg_rst_n at
# global route, where repair had counted on 16.
set margin_registers [lsort -unique [concat $rewired [lmap flop [concat $new_flops $best] {$flop getName}]]]
set margin_pins [lmap name $margin_registers {get_pins $name/CLK}]
set new_flop_pins [lmap flop $new_flops {get_pins [$flop getName]/CLK}]
set leaf_hold_extra 12.0
puts "eco: [llength $margin_pins] registers take the flow's margins"
global_route -start_incremental
set_clock_uncertainty -setup [expr {35.0 + $repair_setup_margin}] $margin_pins
set_clock_uncertainty -hold [expr {8.0 + $hold_margin}] $margin_pins
set_clock_uncertainty -hold [expr {8.0 + $hold_margin + $leaf_hold_extra}] $new_flop_pins

# Repair setup by sizing alone, with the frozen cells held
# Repair reads the change's nets from placement, because the frozen nets have no global routes in this session
# and the resizer stops on them (RSZ-0074). It also stops on a held cell whose pin it would rewire, so the
# registers that the change rewired are left free and setup is not buffered.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getName] ni $margin_registers && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
repair_timing -setup -sequence vt_swap,sizeup -setup_margin 0 -repair_tns 100
foreach inst $held {
  $inst setDoNotTouch 0
}

# Repair hold, which may buffer a frozen net in front of the change and reroute it with the change
repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent
unset_clock_uncertainty -setup -hold $margin_pins
place_and_route_change

# Hold the change to its budget
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {![is_physical $inst] && ![dict exists $frozen_cells [$inst getName]]} {
    incr added
  }
}
dict for {name inst} $frozen_cells {
  if {[[$inst getMaster] getName] ne [dict get $frozen_masters $name]} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized and [llength $removed] removed, against $eco_limit"
if {$added + $resized > $eco_limit} {
  error "eco: the change adds and resizes [expr {$added + $resized}] cells, over 2% of the frozen partition"
}

# Stop before detailed routing unless timing is met closely enough at both corners
read_parasitics -global_routing
report_stage 5_1_eco
set misses {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "eco: global route %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if {$setup < $route_setup_floor} {
    lappend misses [format "setup %.1f ps at %s" $setup $corner]
  }
  if {$hold < $route_hold_floor} {
    lappend misses [format "hold %.1f ps at %s" $hold $corner]
  }
}
write_db $results/5_1_eco.odb
if {[llength $misses]} {
  error "Global route leaves [join $misses {, }], so detailed routing is not started"
}
