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
# In the row that holds the keep-out, the sinks north and south of it get branches of their own, so that no
# tree below a branch has to find its way round the keep-out.
set keepout_row [row_of [expr {$sensor_height * $die_height}]]
proc keepout_side {inst} {
  global keepout_row sensor_height die_height dbu
  if {[instance_row $inst] != $keepout_row} {
    return ""
  }
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu > $sensor_height * $die_height ? "_north" : "_south"}
}

set branch_registers [dict create]
set branch_nets [dict create]
set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set row [instance_row $inst]
  set master [[$inst getMaster] getName]
  if {$master eq "hru_layer"} {
    set kind partition
  } elseif {[string match ICG* $master]} {
    set kind gates[keepout_side $inst]
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated_net getName]
    foreach load [$gated_net getITerms] {
      if {[$load isInputSignal]} {
        dict lappend branch_registers $row,$kind [[$load getInst] getName]
      }
    }
  } else {
    set kind spine[keepout_side $inst]
    dict lappend branch_registers $row,$kind [$inst getName]
  }
  $iterm disconnect
  if {$kind eq "partition"} {
    $iterm connect [dict get $row_nets $row]
    continue
  }
  if {![dict exists $branch_nets $row,$kind]} {
    set net [clock_net clk_${kind}_$row]
    dict set branch_nets $row,$kind $net
    place_clock_buffer $clock_root_buffer clk_${kind}_buffer_$row [dict get $spine_rows $row] $net \
      $axis [dict get $tap_y $row]
  }
  $iterm connect [dict get $branch_nets $row,$kind]
}
dict for {branch net} $branch_nets {
  puts [format "cts: branch %-14s %4d sinks" $branch [llength [$net getITerms]]]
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

# Balance the tree
# The partitions' registers sit a view's insertion delay behind their clk pins. Every partition is delayed to
# the latest, each row's spine root until the row's latest branch is clocked with its partitions, and then
# each earlier branch by itself.
balance_clock_tree
detailed_placement
estimate_parasitics -placement
report_clock_arrivals

# Keep the branches for the balance after global routing
set file [open $build/5_1_cts_branches.tcl w]
puts $file [list set branch_registers $branch_registers]
close $file

# Restitch the chains down the tree
# Chains stitched by location hop between leaves and rows on most flops, and each such hop took a hold buffer.
# In the order of the tree, nine hops in ten stay on one leaf.
source $flow/../common/scan.tcl
set ::dead_buffers {}
restitch_by_clock clk scan_in scan_out $core_first_chain $core_chains
restitch_by_clock pclk scan_in scan_out $apb_first_chain $apb_chains
estimate_parasitics -placement
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
estimate_parasitics -placement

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

# Destroy the scan buffers that the restitch freed
foreach buffer $::dead_buffers {
  odb::dbInst_destroy $buffer
}
puts "cts: [llength $::dead_buffers] dead scan buffers destroyed"
write_db $build/5_1_cts.odb
puts "cts: wrote $build/5_1_cts.odb"
