# Top detailed routing

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
set build $::env(HRU_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
open_corners $build/5_1_grt.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "The global-route database holds no routes"
}

# Fill the rows first, so that the router sees the decap cells' metal
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Spaced wires on trk_ready's long nets
# trk_ready's path to the lanes is mostly wire, and extraction read it 21 ps slower than the global route's
# estimate, most of it on a net of 122 um that the router kept on M3, whose capacitance is three quarters
# coupling (run T6). Every net between trk_ready and its capture registers whose pins span more than the limit
# keeps double spacing on M2 to M7. Double width as well left 80 markers of the kit's rule that every shape on
# M2 to M7 be a rectangle, on the wide nets' corners and via ends, after six passes (run T8).
proc cone_nets {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  dict values $seen
}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

create_ndr -name port_spaced -spacing {M2:M7 *2} -width {M2:M7 *1}
set spaced_rule [[ord::get_db_block] findNonDefaultRule port_spaced]
set spaced_nets 0
foreach net [cone_nets trk_ready] {
  if {[pin_span $net] > $spaced_span} {
    $net setNonDefaultRule $spaced_rule
    incr spaced_nets
    puts [format "route: %s spans %.1f um, routed at double spacing" [$net getName] [pin_span $net]]
  }
}
puts "route: $spaced_nets nets from trk_ready routed at double spacing"

# No via from M7 over a partition
# The partitions' abstracts block M1 to M6, and M7 crosses over them. A via from M7 down over a partition puts
# its M6 end on that blockage: after 64 passes the router left two such shorts on clk_row_1, whose M7 ran on the
# free tracks between u_layer2's last M7 strap and its spine-facing edge (run U5). V6 is blocked over each
# partition and 0.04 um round it, as far as a via's M6 end and the M6 spacing reach, and so are those M7
# tracks, from the spine-facing edge 0.3 um inward.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set via_margin [expr {round(0.04 * $dbu)}]
set edge_inner [expr {round(0.3 * $dbu)}]
set edge_outer [expr {round(0.02 * $dbu)}]
set die_centre [expr {([[[ord::get_db_block] getDieArea] xMin] + [[[ord::get_db_block] getDieArea] xMax]) / 2}]
set tech [ord::get_db_tech]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "hru_layer"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] [$tech findLayer V6] [expr {[$box xMin] - $via_margin}] \
    [expr {[$box yMin] - $via_margin}] [expr {[$box xMax] + $via_margin}] [expr {[$box yMax] + $via_margin}]
  if {[$box xMax] <= $die_centre} {
    set x1 [expr {[$box xMax] - $edge_inner}]
    set x2 [expr {[$box xMax] + $edge_outer}]
  } else {
    set x1 [expr {[$box xMin] - $edge_outer}]
    set x2 [expr {[$box xMin] + $edge_inner}]
  }
  odb::dbObstruction_create [ord::get_db_block] [$tech findLayer M7] $x1 [$box yMin] $x2 [$box yMax]
}
puts "route: V6 blocked over [llength [lsearch -all [lmap i [[ord::get_db_block] getInsts] {[$i getMaster] getName}] hru_layer]] partitions"

# Detailed routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "Nets are left unrouted"
}

# Antennas
# ASAP7 has no antenna rules, so this finds nothing unless the technology LEF changes.
check_antennas -report_file $reports/5_2_route_antennas.rpt

# Keep a database with router violations apart from the stage's own
set report [open $reports/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
report_design_area
if {$violations} {
  write_db $build/5_2_route_failed.odb
  error "Detailed routing left $violations violations"
}
write_db $build/5_2_route.odb
puts "route: wrote $build/5_2_route.odb"
