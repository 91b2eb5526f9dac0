# Layer partition hit-cap routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/settings.tcl

set results $::env(RESULTS_DIR)
read_libraries
read_db $results/5_1_eco.odb
set block [ord::get_db_block]

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Detailed routing of the partition
# Every signal net is routed again in detail from its guides: the untouched nets from the frozen global route,
# and the change's nets from the incremental one. Two lighter ways were tried on this change. Holding the
# untouched nets as special wires left corner spacing against them unchecked, and sign-off found 62 markers
# (run E2). Started from the untouched nets' wires, the router had 1,059 markers after its first pass, 607
# after the second and still 597 at 90% of the third, most of them M1 and M2 spacing to the rails, where the
# frozen route from its guides had 4,958, 536 and 294, and none after the seventh.
# The router can stop on pins that it finds without access (DRT-1231). Those nets are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: removed the wires of $rerouted nets, whose guides stay"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
file mkdir $::env(REPORTS_DIR)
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: rerouting [$net getName] after DRT-1231"
  }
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
  write_db $results/5_2_route_failed.odb
  error "Detailed routing left $violations violations"
}
save_stage 5_2_route $::env(SDC_FILE)
puts "eco: routed the change without violations"
