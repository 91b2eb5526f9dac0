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
