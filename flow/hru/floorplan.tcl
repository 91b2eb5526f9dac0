# Top floorplan

set flow [file dirname [info script]]
source $flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(HRU_BUILD)

# Read the design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(HRU_VIEWS)/hru_layer.lef
source $flow/libraries.tcl
read_verilog $build/1_synth.v
link_design hru
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die
# The core stops 0.54 um short of every edge, so that the die boundary cuts no rail, and no strap reaches the
# edge, where pdngen would make it a supply pin. The top is fed from its bumps alone.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
  [expr {$die_height - $core_margin}]] -site $site
source $platform/openRoad/make_tracks.tcl
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
puts "floorplan: die $die_width x $die_height um"

# Place the partitions
# The west column is mirrored (MY), so every partition faces the spine with the same pin order from north to
# south. A mirrored copy's east edge, which is its master's origin, lies on the 8.64 um grid like the others.
set axis [expr {$die_width / 2}]
set spine_west [expr {$axis - $spine_width / 2}]
set spine_east [expr {$axis + $spine_width / 2}]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hru_layer"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> layer]} {
    error "floorplan: cannot read the layer of [$inst getName]"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set y [expr {$first_row + (3 - $layer % 4) * $row_pitch}]
  if {$layer < 4} {
    set orient MY
    set x [expr {$spine_west - $width}]
  } else {
    set orient R0
    set x $spine_east
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr partitions
  puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}
if {$partitions != 8} {
  error "floorplan: found $partitions partitions, expected 8"
}

# Keep the sensor clear
# The process monitor and thermal sensor sit on the spine axis, centred 40% of the die height up from the south
# edge. Neither cells nor M1 to M7 wires may enter them or their halo.
set sensor_center_y [expr {$sensor_height * $die_height}]
set half_width [expr {[lindex $sensor_size 0] / 2.0 + $sensor_halo}]
set half_height [expr {[lindex $sensor_size 1] / 2.0 + $sensor_halo}]
set keepout [list [expr {$axis - $half_width}] [expr {$sensor_center_y - $half_height}] \
  [expr {$axis + $half_width}] [expr {$sensor_center_y + $half_height}]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach name $sensor_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
puts "floorplan: sensor keep-out $keepout"

# Cut the rows to the spine
# Rows stop short of the partitions for pin access and are split around the keep-out, so the channels and die
# margins stay plain. pdngen stops the spine's M5 straps up to 0.55 um short of the keep-out, so a rail in that
# gap gets no via over the keep-out's width: the rows there are split too. In run U4 the first row north of the
# keep-out sat on such a rail, and its cells, the spine's north clock root among them, dropped 14.3 mV on VSS.
set row_west [expr {round(($spine_west + $row_halo) * $dbu)}]
set row_east [expr {round(($spine_east - $row_halo) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cut_west [expr {$keepout_x1 / $site_width * $site_width}]
set cut_east [expr {($keepout_x2 + $site_width - 1) / $site_width * $site_width}]
set gap [expr {round($keepout_rail_gap * $dbu)}]
set segments 0
foreach row [$block getRows] {
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y1 [[$row getBBox] yMin]
  set y2 [[$row getBBox] yMax]
  odb::dbRow_destroy $row
  if {$y2 > $keepout_y1 - $gap && $y1 < $keepout_y2 + $gap} {
    set spans [list [list $row_west $cut_west] [list $cut_east $row_east]]
  } else {
    set spans [list [list $row_west $row_east]]
  }
  set part 0
  foreach span $spans {
    lassign $span x1 x2
    odb::dbRow_create $block ${name}_$part $row_site $x1 $y1 $orient HORIZONTAL \
      [expr {($x2 - $x1) / $site_width}] $site_width
    incr part
    incr segments
  }
}
puts "floorplan: $segments row segments in the spine"

# Pin placement
# Pins sit on M5 tracks two tracks apart, in the order given from west to east, with the anchor pin on the
# track nearest the spine axis.
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$pin_grid getGridPatternX 0] track_origin track_count track_pitch
proc place_edge {names anchor edge_y} {
  global track_origin track_pitch pin_tracks pin_layer pin_size dbu axis
  set index [lsearch -exact $names $anchor]
  set track [expr {round(($axis * $dbu - $track_origin) / double($track_pitch))}]
  foreach name $names {
    set offset [expr {$pin_tracks * ([lsearch -exact $names $name] - $index)}]
    set x [expr {($track_origin + ($track + $offset) * $track_pitch) / double($dbu)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $edge_y] -pin_size $pin_size \
      -force_to_die_boundary
  }
}

proc bits {name first last} {
  set names {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc hit_link {layer} {
  concat "hit_valid\[$layer\]" "hit_ready\[$layer\]" "hit_eoe\[$layer\]" \
    [bits hit_data [expr {32 * $layer}] [expr {32 * $layer + 31}]]
}

# North edge
# The west column's hit links, the road input with clk and rst_n on the spine axis, then the east links.
set north {}
foreach layer {0 1 2 3} {
  lappend north {*}[hit_link $layer]
}
lappend north road_valid road_ready {*}[bits road_data 99 50] clk rst_n {*}[bits road_data 49 0]
foreach layer {4 5 6 7} {
  lappend north {*}[hit_link $layer]
}
place_edge $north clk [expr {$die_height - [lindex $pin_size 1] / 2}]

# South edge
# Scan to the west, then the fitter lanes in layer order around trk_valid, trk_ready and trk_done, then APB
# to the east.
set south [list scan_en test_mode {*}[bits scan_in 0 39] {*}[bits scan_out 0 39]]
foreach layer {0 1 2 3} {
  lappend south {*}[bits trk_lane [expr {28 * $layer}] [expr {28 * $layer + 27}]]
}
lappend south trk_valid trk_ready {*}[bits trk_done 0 27]
foreach layer {4 5 6 7} {
  lappend south {*}[bits trk_lane [expr {28 * $layer}] [expr {28 * $layer + 27}]]
}
lappend south pclk presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 0 11] \
  {*}[bits apb_pwdata 0 31] {*}[bits apb_prdata 0 31] apb_pready apb_pslverr
place_edge $south trk_valid [expr {[lindex $pin_size 1] / 2}]

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}
puts "floorplan: [llength $north] pins north, [llength $south] pins south"

# Insert well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
