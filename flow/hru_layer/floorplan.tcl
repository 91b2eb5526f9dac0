# Layer partition floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/../common/pins.tcl
source $flow_dir/../common/macros.tcl
source $flow_dir/settings.tcl

# Read the netlist
read_physical
read_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

# Outline and tracks
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site
source $::env(MAKE_TRACKS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Drop the bottom and top rows. Their outer rails would lie half outside the die, where the grid can place no
# via to them, and a copy in the top keeps no rail on its edge.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [ord::microns_to_dbu $die_height]} {
    odb::dbRow_destroy $row
  }
}

# Place the macros in their slots, with a placement blockage under each halo
foreach assignment [slot_assignments $macro_slots] {
  lassign $assignment inst x y orientation halo
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orientation"

  lassign $halo left bottom right top
  set box [$inst getBBox]
  set x_low [expr {max([$box xMin] - $left, 0)}]
  set y_low [expr {max([$box yMin] - $bottom, 0)}]
  set x_high [expr {min([$box xMax] + $right, [ord::microns_to_dbu $die_width])}]
  set y_high [expr {min([$box yMax] + $top, [ord::microns_to_dbu $die_height])}]
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
}

# Cut rows around the macros and drop short segments, then place taps at both ends of every segment
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Ports
place_edge_pins $pin_file $pin_edge $pin_layers $pin_pitch $pin_group_gap $pin_center $pin_depth

save_stage 2_floorplan $::env(SDC_FILE)
