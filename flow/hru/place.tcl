# Top placement

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
source $flow/../common/session.tcl
set build $::env(HRU_BUILD)
read_db $build/3_scan.odb
read_constraints $flow/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Fan out the scan enable
# scan_en reaches every spine flop and is timed at the core clock here, so repair_design must build it a tree.
set_max_fanout $max_fanout [current_design]

# Hold the partitions' launch registers beside their pins
# A request, link or reset register placed by the rest of its unit sat up to 300 um from the partition that it
# feeds, and took more than the partition's budget of 650 ps to reach it.
source $flow/boundary.tcl
set held [place_boundary_registers $boundary_inset]

# Place the spine
# The spine's rows hold about a quarter of their area in cells, so a target density of 0.6 lets the placer pull
# each interface's registers towards its pins instead of spreading them over the column.
global_placement -timing_driven -routability_driven -density $place_density
foreach flop $held {
  $flop setPlacementStatus PLACED
}
estimate_parasitics -placement
puts "place: global placement done"

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
puts "place: electrical repair done"

# Repair setup
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "place: timing repair done"

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}

write_db $build/4_place.odb
puts "place: wrote $build/4_place.odb"
