# Top scan chains

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
source $flow/../common/session.tcl
source $flow/../common/scan.tcl
set build $::env(HRU_BUILD)
read_db $build/4_place.odb
read_constraints $flow/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the spine's flops by clock
# The partitions stitch their own chains, which the RTL already passes through to scan_in[0..31].
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "stitch: [$inst getName] is clocked from '$root'"
  }
  dict lappend flops $root $inst
}

# Pair each synchronizer's stages
# A synchronizer's first stage must feed its second stage and nothing else, so the two go into a chain as one
# unit, first stage ahead. The second stage is the other flop of the same sync_cell.
proc chain_units {insts} {
  set units {}
  set second {}
  foreach inst $insts {
    set name [$inst getName]
    if {![regexp {^(.*)/stage1[^/]*$} $name -> prefix]} continue
    set partners {}
    foreach other $insts {
      set other_name [$other getName]
      if {$other_name ne $name && [string first $prefix/ $other_name] == 0} {
        lappend partners $other_name
      }
    }
    if {[llength $partners] != 1} {
      error "stitch: $name has [llength $partners] second stages"
    }
    dict set second $name [lindex $partners 0]
  }
  set paired [dict values $second]
  foreach inst $insts {
    set name [$inst getName]
    if {$name in $paired} continue
    set unit [list $inst]
    if {[dict exists $second $name]} {
      lappend unit [[ord::get_db_block] findInst [dict get $second $name]]
    }
    lassign [$inst getLocation] x y
    lappend units [list $unit $x $y]
  }
  return $units
}

# Stitch one clock's flops into chains
# The spine is a tall, narrow column with the chain ports on its south edge, so each chain takes an upright
# strip of the spine with an equal share of the flops. It goes north along the west half of its strip and comes
# back south along the east half, so that both its ends face the ports and each hop is short.
proc stitch_clock {insts chains first_chain} {
  set units [lsort -integer -index 1 [chain_units $insts]]
  set count [llength $units]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $units [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
    set west {}
    set east {}
    foreach unit $strip {
      if {[lindex $unit 1] < $middle} {
        lappend west $unit
      } else {
        lappend east $unit
      }
    }
    set order [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
    set members [concat {*}[lmap unit $order {lindex $unit 0}]]

    # Connect the chain
    set index [expr {$first_chain + $chain}]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $members {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    connect_chain_output "scan_out\[$index\]" $previous
    lappend lengths [llength $members]
  }
  return $lengths
}

# Drive a chain output
# The RTL ties the spine's chain outputs low behind a port buffer, so the buffer's input moves to the chain and
# the tie goes.
proc connect_chain_output {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![get_property [get_lib_cells */[[$driver getMaster] getName]] is_buffer]} {
    error "stitch: $port is not driven by a port buffer"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    }
  }
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  remove_dead_driver $tie_net
}

set core_lengths [stitch_clock [dict get $flops clk] $core_chains $core_first_chain]
set apb_lengths [stitch_clock [dict get $flops pclk] $apb_chains $apb_first_chain]
puts "stitch: clk chains from $core_first_chain: $core_lengths"
puts "stitch: pclk chains from $apb_first_chain: $apb_lengths"

# Buffer the chain inputs
# Each spine chain input gets a port buffer beside its pin, as every other switching port has.
for {set index $core_first_chain} {$index < $apb_first_chain + $apb_chains} {incr index} {
  set port "scan_in\[$index\]"
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set location [list [expr {[[$pin getBBox] xCenter] / double($dbu)}] [expr {$core_margin + 0.5}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $port] -location $location \
    -buffer_name scan_input$index
}
global_connect

# Repair the chain wires
# The chains add one SI load to every flop's output and a wire from each chain's end to its port.
estimate_parasitics -placement
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/4_stitch.odb
puts "stitch: wrote $build/4_stitch.odb"
