# Layer partition clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

open_corners $::env(RESULTS_DIR)/4_stitch.odb $::env(SDC_FILE)
set block [ord::get_db_block]

# Take the SRAMs off the clock
# The tree builder would put the six macros on the clock gates' tree, clocked well ahead of the registers, so
# they are left out of it and fed from the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}
puts "Disconnected [llength $sram_clocks] SRAM clock pins"

# Build the tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

# Buffer long clock wires
# The tree builder left one leaf under the table's word clock gate 49 um wide, driven from a corner, whose far
# pins saw 76 ps of slew at TT once routed. Buffering clock wires over 50 um mends it and moves about a hundred
# register clocks by up to 27 ps. A 30 or 40 um limit also splits nets higher in the tree, which moved most
# registers and put port registers 70 ps off their mean.
repair_clock_nets -max_wire_length $clock_max_wire

# Collect the leaves of the ungated tree, nets whose loads include registers, walking from the clock port
# through buffers and inverters and never through a clock gate
proc ungated_leaves {port_name} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        set is_leaf 1
        continue
      }
      set cell [get_lib_cells -quiet */[$master getName]]
      if {[llength $cell] && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Input net of the buffer that drives a net, or the net itself at the root
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return $net
}

# Clock arrival at a pin at one corner, in ps
proc clock_arrival {pin corner} {
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [dict get $arrivals [list clk $corner rise]]]
}

# Find the SRAMs' feed on the ungated tree
# Every SRAM input needs 50 ps of hold, so the feed is the lowest net above the leaf nearest the SRAMs that
# arrives at least sram_clock_lead before the registers' mean at the fast corner. That lead covers the two
# buffers below the feed, and setup into the SRAMs has over 100 ps to spare.
set sram_clock_lead 80.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk fast] - $sram_clock_lead}]
set center_x 0
set center_y 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set center_x [expr {$center_x + $x / [llength $sram_clocks]}]
  set center_y [expr {$center_y + $y / [llength $sram_clocks]}]
}
set nearest ""
set nearest_distance Inf
foreach net [ungated_leaves $scan_clock] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
  }
}
set feed $nearest
while 1 {
  set driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    break
  }
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[clock_arrival $driver_pin fast] <= $target || [net_above $feed] eq $feed} {
    break
  }
  set feed [net_above $feed]
}
puts [format "SRAM clock feed %s, at most %.1f ps at the fast corner" [$feed getName] $target]

# Add a clock buffer between two nets, at a place for the legalizer to refine
proc add_clock_buffer {master_name name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Drive the SRAMs from one root buffer beside the feed's driver, so that the long wires load no register
# branch, and give each SRAM a buffer of its own beside its pin. The macro's clock pin is 25 fF, as much as a
# whole leaf of registers.
set root [odb::dbNet_create $block sram_clock]
$root setSigType CLOCK
lassign [$driver getAvgXY] found x y
add_clock_buffer $clock_root_buffer sram_clock_buffer $feed $root $x $y
foreach pin $sram_clocks {
  set base [string map {[ "" ] "" / _ . _ \\ ""} [[$pin getInst] getName]]
  set net [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  add_clock_buffer [lindex $clock_buffers 1] ${base}_clock_buffer $root $net $x $y
  puts "Clocked [[$pin getInst] getName] from [$feed getName]"
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Restitch the chains down the tree
# Chains stitched by location hop between leaves on most flops, and each such hop took a hold buffer. In the
# order of the tree, nine hops in ten stay on one leaf.
set ::dead_buffers {}
restitch_by_clock $scan_clock $scan_in_port $scan_out_port 0 $scan_chains
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Constraints again, with port budgets that follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 5_1_cts_before_repair

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of every new cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 5_1_cts

# Destroy the scan buffers that the restitch freed
foreach buffer $::dead_buffers {
  odb::dbInst_destroy $buffer
}
puts "cts: [llength $::dead_buffers] dead scan buffers destroyed"
save_stage 5_1_cts $::env(SDC_FILE)
