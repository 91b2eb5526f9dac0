# Top clock tree

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
source $flow/clocks.tcl
set build $::env(HRU_BUILD)
open_corners $build/4_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place a clock buffer between two nets
proc place_clock_buffer {master_name name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Trunk geometry
# The trunk is an H-tree folded into the west strip beside the keep-out, so that every tap sits behind the same
# buffers and the same lengths of wire at both corners. Each tap stands on the spine axis, the same distance
# north of its partitions' clk pins in every row, far enough for the row whose pins lie beside the keep-out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hru_layer"} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    dict set pin_y [instance_row $inst] [expr {$y / double($dbu)}]
  }
}
set axis [expr {$die_width / 2}]
set keepout_south [expr {$sensor_height * $die_height - [lindex $sensor_size 1] / 2.0 - $sensor_halo}]
set keepout_north [expr {$sensor_height * $die_height + [lindex $sensor_size 1] / 2.0 + $sensor_halo}]
set keepout_half_width [expr {[lindex $sensor_size 0] / 2.0 + $sensor_halo}]
set strip_x [expr {$axis - ($spine_width / 2 + $keepout_half_width) / 2}]
set tap_offset 0.0
dict for {row y} $pin_y {
  if {$y > $keepout_south - $trunk_keepout_gap && $y < $keepout_north + $trunk_keepout_gap} {
    set tap_offset [expr {max($tap_offset, $keepout_north + $trunk_keepout_gap - $y)}]
  }
}
dict for {row y} $pin_y {
  dict set tap_y $row [expr {$y + $tap_offset}]
}
set north_y [expr {([dict get $tap_y 3] + [dict get $tap_y 2]) / 2}]
set south_y [expr {([dict get $tap_y 1] + [dict get $tap_y 0]) / 2}]
set center_y [expr {($north_y + $south_y) / 2}]
set root_y [expr {$die_height - $trunk_root_depth}]
puts [format "cts: taps %.2f um north of the clk pins, trunk in the strip at x = %.2f um" $tap_offset $strip_x]

# Build the trunk from the north pin
set clock_port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach {name input x y} [list \
    root $clock_port_net $axis $root_y \
    feed clk_trunk_root $strip_x [expr {($root_y + $center_y) / 2}] \
    center clk_trunk_feed $strip_x $center_y \
    north clk_trunk_center $strip_x $north_y \
    south clk_trunk_center $strip_x $south_y] {
  if {$input ne $clock_port_net} {
    set input [$block findNet $input]
  }
  place_clock_buffer $trunk_buffer clk_${name}_buffer $input [clock_net clk_trunk_$name] $x $y
}

# Give every row a tap for its partitions and a root for its spine registers
# The spine root carries the delay that the partitions spend inside, shared by the row's branches.
foreach {row half} {3 north 2 north 1 south 0 south} {
  set row_net [clock_net clk_row_$row]
  place_clock_buffer $trunk_buffer clk_tap_$row [$block findNet clk_trunk_$half] $row_net $axis [dict get $tap_y $row]
  dict set row_nets $row $row_net
  set spine_net [clock_net clk_spine_root_$row]
  place_clock_buffer $clock_root_buffer clk_spine_root_buffer_$row $row_net $spine_net $axis [dict get $tap_y $row]
  dict set spine_rows $row $spine_net
}

# Hang every sink on its row
# Partition clk pins go on the tap net. Below the row's spine root, the ungated registers and the clock gates
# get a branch each behind a buffer of their own, so that the earlier can be delayed to the later.
set branch_registers [dict create]
set branch_nets [dict create]
set branch_roots [dict create]
set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set row [instance_row $inst]
  set master [[$inst getMaster] getName]
  if {$master eq "hru_layer"} {
    set kind partition
  } elseif {[string match ICG* $master]} {
    set kind gates
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated_net getName]
    foreach load [$gated_net getITerms] {
      if {[$load isInputSignal]} {
        dict lappend branch_registers $row,gates [[$load getInst] getName]
      }
    }
  } else {
    set kind spine
    dict lappend branch_registers $row,spine [$inst getName]
  }
  $iterm disconnect
  if {$kind eq "partition"} {
    $iterm connect [dict get $row_nets $row]
    continue
  }
  if {![dict exists $branch_nets $row,$kind]} {
    set net [clock_net clk_${kind}_$row]
    dict set branch_nets $row,$kind $net
    set buffer [place_clock_buffer $clock_root_buffer clk_${kind}_buffer_$row [dict get $spine_rows $row] $net \
      $axis [dict get $tap_y $row]]
    dict set branch_roots $row,$kind [$buffer findITerm A]
  }
  $iterm connect [dict get $branch_nets $row,$kind]
}
dict for {branch net} $branch_nets {
  puts [format "cts: branch %-8s %4d sinks" $branch [llength [$net getITerms]]]
}

# Build the trees below the branch roots, the clock gates and pclk
# Only the listed nets get a tree, so the trunk stays as placed. The names go as one plain string, because the
# tree builder splits it at spaces and the gated nets' names hold escaped brackets, which a Tcl list would brace.
set_wire_rc -clock -layer $clock_wire_layer
set tree_nets [concat [lmap net [dict values $branch_nets] {$net getName}] $gated_nets pclk]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: trees built on [llength $tree_nets] nets"

# Mean arrival of each branch and of each row's partitions: {key {corner ps}}
proc branch_arrivals {} {
  global branch_registers
  set registers [dict get [register_arrivals] clk]
  set found [dict create]
  dict for {branch names} $branch_registers {
    foreach corner {slow fast} {
      dict set found $branch $corner [mean [lmap name $names {dict get $registers $name $corner}]]
    }
  }
  set partitions [partition_arrivals]
  foreach corner {slow fast} {
    for {set row 0} {$row < 4} {incr row} {
      set values {}
      dict for {name corners} $partitions {
        if {[instance_row [[ord::get_db_block] findInst $name]] == $row} {
          lappend values [dict get $corners $corner]
        }
      }
      dict set found $row,partition $corner [mean $values]
    }
    dict set found partitions $corner [mean [lmap {name corners} $partitions {dict get $corners $corner}]]
    dict set found latest $corner [tcl::mathfunc::max {*}[lmap branch [dict keys $branch_registers] {
      dict get $found $branch $corner}]]
    for {set row 0} {$row < 4} {incr row} {
      set values {}
      foreach branch [dict keys $branch_registers] {
        if {[string match $row,* $branch]} {
          lappend values [dict get $found $branch $corner]
        }
      }
      dict set found $row,latest $corner [tcl::mathfunc::max {*}$values]
    }
  }
  return $found
}

# Delay an input pin by one buffer, or take the buffer in front of it away again
proc add_delay {iterm name} {
  set input [$iterm getNet]
  set output [clock_net ${name}_net]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  $iterm connect $output
  place_clock_buffer $::clock_delay_buffer $name $input $output [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc remove_delay {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $input
}

# Delay branches towards their targets, all at once in rounds. Each round adds to every branch that is still
# early as many buffers as its measured delay per buffer says, less one, and the last buffer goes in alone and
# stays only if it brings the worse corner's error down. branches holds {label {input target arrival}}, where
# the input pin is delayed, and target and arrival name keys of branch_arrivals or give a {corner ps} dict.
proc balance {branches} {
  set state [dict map {label branch} $branches {list 0 0 Inf 15.0 0.0}]
  set active [dict keys $branches]
  set report {}
  while {[llength $active]} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
    set next {}
    foreach label $active {
      lassign [dict get $branches $label] iterm target arrival
      lassign [dict get $state $label] count step previous per_buffer previous_slow
      set goal [expr {[llength $target] > 1 ? $target : [dict get $arrivals $target]}]
      set error [dict map {corner value} [dict get $arrivals $arrival] {expr {[dict get $goal $corner] - $value}}]
      set worst [tcl::mathfunc::max {*}[lmap value [dict values $error] {expr {abs($value)}}]]
      if {$step} {
        set per_buffer [expr {max(5.0, ($previous_slow - [dict get $error slow]) / $step)}]
      }
      if {$step && $worst >= $previous} {
        remove_delay $iterm
        incr count -1
        dict set report $label [list $count "about [format %.1f $previous] ps"]
        continue
      }
      if {[tcl::mathfunc::min {*}[dict values $error]] <= 0} {
        dict set report $label [list $count [join [lmap {corner value} $error {format "%s %+.1f" $corner $value}] ", "]]
        continue
      }
      set step [expr {max(1, int([dict get $error slow] / $per_buffer - 0.5))}]
      for {set index 0} {$index < $step} {incr index} {
        add_delay $iterm ${label}_delay_$count
        incr count
      }
      dict set state $label [list $count $step $worst $per_buffer [dict get $error slow]]
      lappend next $label
    }
    set active $next
  }
  dict for {label result} $report {
    puts [format "cts: %-10s %2d delay buffers, left early by %s" $label {*}$result]
  }
}

# Balance the spine against the partitions
# The partitions' registers sit a view's insertion delay behind their clk pins. Each row's spine root is
# delayed until the row's latest branch is clocked with them, and then each earlier branch by itself.
set roots [dict create]
for {set row 0} {$row < 4} {incr row} {
  dict set roots row_$row [list [[$block findInst clk_spine_root_buffer_$row] findITerm A] $row,partition $row,latest]
}
balance $roots
set branches [dict create]
dict for {branch root} $branch_roots {
  lassign [split $branch ,] row kind
  dict set branches ${kind}_$row [list $root $row,partition $branch]
}
balance $branches
detailed_placement
estimate_parasitics -placement
report_clock_arrivals

# Constraints again, with port budgets that follow the tree
set ::clock_tree_built 1
read_constraints $flow/func.sdc
flow_exceptions
set_propagated_clock [all_clocks]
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

report_stage 5_1_cts
write_db $build/5_1_cts.odb
puts "cts: wrote $build/5_1_cts.odb"
