# Top clock arrival check

set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/hru/settings.tcl"}]
set flow [file dirname [file normalize $settings]]
source $settings
source $flow/../common/session.tcl
source $flow/corners.tcl
source $flow/clocks.tcl
set odb $::env(CLOCK_ODB)
set limit [expr {[info exists ::env(CLOCK_LIMIT)] ? $::env(CLOCK_LIMIT) : $port_arrival_limit}]
set ::clock_tree_built 1
puts "Checking the clock arrivals of $odb against $limit ps"

# Time the tree at both corners, from the extracted parasitics where there are some
if {[catch {
  open_corners $odb
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    puts "Reading $::env(CLOCK_SPEF)"
    read_spef -corner slow $::env(CLOCK_SPEF)
    read_spef -corner fast $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set over [report_clock_arrivals $limit]
} message]} {
  puts "FAIL $message"
  exit 1
}

if {$over} {
  puts "Clock arrival check FAILED with $over figures over $limit ps"
  exit 1
}
puts "Clock arrival check passed"
