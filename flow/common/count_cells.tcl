# Synthesized cell count

source [file join [file dirname [file normalize [info script]]] session.tcl]

# Read the netlist
read_physical
read_libraries
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

# Sort the cells by kind
set counts [dict create total 0 buffer 0 tie 0 inverter 0 register 0 clock_gate 0 macro 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [get_lib_cells -quiet */[$master getName]]
  dict incr counts total
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TIE* [$master getName]]} {
    dict incr counts tie
  } elseif {[string match ICG* [$master getName]]} {
    dict incr counts clock_gate
  } elseif {[get_property [lindex $cell 0] is_buffer]} {
    dict incr counts buffer
  } elseif {[get_property [lindex $cell 0] is_inverter]} {
    dict incr counts inverter
  } elseif {[$master isSequential]} {
    dict incr counts register
  }
}

# Report
set logic [expr {[dict get $counts total] - [dict get $counts buffer] - [dict get $counts tie]}]
puts [format "%-26s %8d" "cells" [dict get $counts total]]
puts [format "%-26s %8d" "logic cells (no buf, tie)" $logic]
dict for {kind count} $counts {
  if {$kind ne "total"} {
    puts [format "  %-24s %8d" $kind $count]
  }
}
puts [format "%-26s %8.1f um2" "standard cell area" $area]
