# Layer partition hit-cap routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/settings.tcl

set results $::env(RESULTS_DIR)
read_physical
read_def $results/5_2_held.def
set block [ord::get_db_block]

# Route the change globally, around the special wires of the held nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
file mkdir $::env(REPORTS_DIR)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_2_eco_congestion.rpt -verbose

# Detailed routing
# The router can stop on pins that it finds without access (DRT-1231), also of held nets next to new cells.
# Those nets lose their special wires and are routed again with the change.
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set attempt_log $::env(LOG_DIR)/5_2_route_attempt_$attempt.log
  if {![catch {tee -file $attempt_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 \
      -verbose 1]} message]} {
    break
  }
  set text "$message\n[exec cat $attempt_log]"
  if {$attempt == 3 || ![string match *DRT-1231* $text]} {
    error "eco: detailed routing failed: $message"
  }
  set stuck {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $text] {
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trim $word {().,}]
      if {[regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend stuck [$iterm getNet]
        }
      } elseif {[set net [$block findNet $word]] ne "NULL"} {
        lappend stuck $net
      }
    }
  }
  if {[llength $stuck] == 0} {
    error "eco: detailed routing stopped on DRT-1231 without a net that can be named"
  }
  foreach net [lsort -unique $stuck] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearSpecial
    puts "eco: rerouting [$net getName] after DRT-1231"
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_2_eco_congestion.rpt
}
if {![design_is_routed]} {
  error "Nets are left unrouted"
}

# Antennas
# ASAP7 has no antenna rules, so this finds nothing unless the technology LEF changes.
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.rpt

# Stop on any router violation
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} {
  write_def $results/5_2_route_failed.def
  error "Detailed routing left $violations violations"
}
write_def $results/5_2_routed.def
puts "eco: routed the change without violations"
