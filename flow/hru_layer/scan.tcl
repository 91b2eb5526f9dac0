# Layer partition scan flops

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/settings.tcl

open_stage $::env(RESULTS_DIR)/3_pdn.odb $::env(SDC_FILE)

# Swap the flops, then give the new instances their supplies
swap_scan_flops $scan_enable
global_connect

save_stage 3_scan $::env(SDC_FILE)
