# Top two-corner sessions

# Read the slow and the fast corner, each with the partition's view of that corner. Standard cells come first,
# so that the session's units are ps and fF. The files are the platform's own, named one by one, because the
# kit also holds a later fast RVT release whose arcs differ from the slow one.
proc read_corner_libraries {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  define_corners slow fast
  foreach {corner suffix} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
        lassign [split $family _] name date
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${suffix}_nldm_$date
      }
    }
    read_liberty -corner $corner $::env(HRU_VIEWS)/hru_layer_$suffix.lib
  }
}

# Open a stage's database with its timing setup at both corners
# Port budgets count from the register nearest the mean clock arrival when the constraints are read, so a
# stage that has parasitics gives them as a script, which runs ahead of the constraints.
proc open_corners {odb {parasitics {}}} {
  global flow
  read_corner_libraries
  read_db $odb
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
  read_constraints $flow/func.sdc
  flow_exceptions
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# The scan controls are left free in the flow, so that hold repair sees the shift paths. Their setup at the
# functional period is no real path, because the functional mode holds them by case analysis and shift runs at
# 10 ns, so it is taken out here and never reaches the committed constraints. After the tree, scan_en into the
# pclk registers would otherwise carry the clk tree's latency against a 1111 ps bound.
proc flow_exceptions {} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Clock insertion delay of the partition's view at each corner (ps), from its max_clock_tree_path arc. The
# view gives the latest register, a few ps after the mean of the partition's own registers.
proc view_insertion_delays {} {
  set delays {}
  foreach {corner suffix} {slow SS fast FF} {
    set file [open $::env(HRU_VIEWS)/hru_layer_$suffix.lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
        $text -> value]} {
      error "hru_layer_$suffix.lib has no max_clock_tree_path arc on clk"
    }
    dict set delays $corner $value
  }
  return $delays
}

# Write a stage's timing report, with port paths in groups of their own
proc report_stage {name} {
  group_path -name inputs -from [all_inputs]
  group_path -name outputs -to [all_outputs]
  set reports $::env(HRU_BUILD)/reports
  file mkdir $reports
  set report $reports/${name}_timing.rpt
  tee -file $report [list puts "$name timing, corners slow and fast"]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures [lmap {kind side} {worst max total max worst min total min} {
      sta::time_sta_ui [expr {$kind eq "worst" ? [sta::worst_slack_scene $scene $side] :
        [sta::total_negative_slack_scene_cmd $scene $side]}]
    }]
    tee -file $report -append [list puts [format "Corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
      $corner {*}$figures]]
  }
  tee -file $report -append [list report_clock_arrivals]
  tee -file $report -append [list report_checks -path_delay max -group_path_count 10 -format summary]
  tee -file $report -append [list report_checks -path_delay min -group_path_count 10 -format summary]
  tee -file $report -append [list report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew}]
  tee -file $report -append [list report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew}]
  tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  tee -file $report -append [list report_design_area]
  puts "Wrote $report"
}
