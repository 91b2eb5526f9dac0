# Top timing at the grade's period

set flow $::env(PLAN_FLOW)
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
source $flow/clocks.tcl
set build $::env(HRU_BUILD)
set reports $::env(REPORTS_DIR)

# Read the routed top as sign-off reads its functional mode
set ::env(SCAN_CASE) 1
set ::clock_tree_built 1
read_corner_libraries
read_db $build/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
read_constraints $flow/func.sdc
set_propagated_clock [all_clocks]

# Report the worst path to each endpoint
file mkdir $reports
set summary $reports/plan_setup_summary.rpt
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format summary > $summary
report_checks -path_delay max -group_path_count 2 > $reports/plan_setup_paths.rpt
puts "Wrote $summary"
