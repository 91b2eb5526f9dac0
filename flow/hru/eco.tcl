# Top engineering change on the routed database

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
source $flow/clocks.tcl
set build $::env(HRU_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1

# Time the routed layout on its extracted parasitics
open_corners $build/5_2_route.odb {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/5_3_eco_start.spef
  read_spef -corner slow $build/5_3_eco_start.spef
  read_spef -corner fast $build/5_3_eco_start.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_stage 5_3_eco_before

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Repair slew, then setup and hold
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent

# Legalize the new and resized cells only
# Every other cell is locked for the placer, so that the routed layout around the change stays as it was.
set changed {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "eco: %d cells added or resized, %d removed" [llength $changed] $removed]

# Take up the wires of every net whose pins changed or moved
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# Keep the other nets' wires
# Every net still holds its guides from the first global route, and the detailed router routes each net that
# has guides again, on top of its old wires, so the nets that keep their wires lose their guides.
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $net clearGuides
    incr kept
  }
}
puts "eco: $kept nets keep their wires"

# Fill the rows again
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route the change
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $reports/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "Nets are left unrouted"
}
set report [open $reports/5_3_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} {
  write_db $build/5_3_eco_failed.odb
  error "Routing the change left $violations violations"
}
write_db $build/5_3_eco.odb
puts "eco: wrote $build/5_3_eco.odb"
