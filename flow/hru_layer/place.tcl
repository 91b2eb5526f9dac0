# Layer partition placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/settings.tcl

open_stage $::env(RESULTS_DIR)/3_scan.odb $::env(SDC_FILE)

# Give each tie load its own tie cell
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# Drop the synthesis buffers and buffer every port
# remove_buffers without names strips every buffer. That is safe only here, before the clock tree exists.
remove_buffers
buffer_ports

# Global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place $::env(SDC_FILE)
