# Two-corner sessions

# Read the slow and the fast corner, then the database and its constraints. The fakeram views are typical only,
# so the same file serves both corners.
proc open_corners {odb sdc_files} {
  if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
  }
  define_corners slow fast
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  read_constraints $sdc_files
  flow_exceptions
}

# The scan controls are left free in the flow, so that hold repair sees the shift paths. Their setup at the
# functional period is no real path, because the functional mode holds them by case analysis and shift runs at
# 10 ns, so it is taken out here and never reaches the committed constraints.
proc flow_exceptions {} {
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# Ports whose registers must sit near the mean clock arrival. The scan controls are held by case analysis in
# every mode, so they have no port paths.
proc port_interfaces {} {
  set interfaces [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk scan_en scan_mode}} {
      continue
    }
    regexp {^([a-z]+)_} $name -> prefix
    dict lappend interfaces $prefix $port
  }
  return $interfaces
}

# Registers of one interface: those its inputs reach and those that drive its outputs
proc interface_registers {ports} {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set names {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  # Every output is registered, so the start of its worst path is its register. get_fanin crashes here once
  # the SPEF is read.
  if {[llength $outputs]} {
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count [llength $outputs] \
      -endpoint_path_count 1] {
      set pin [get_property $end startpoint]
      if {![get_property $pin is_port]} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $names]
}

# Report the clock arrival at the port registers of each interface against the mean of every register, at each
# corner, and return how many interfaces lie further off than the limit (ps)
proc report_port_arrivals {clock limit} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set by_instance [dict create]
  set sums [dict create]
  dict for {pin corners} $latencies {
    dict set by_instance [get_full_name [$pin instance]] $corners
    dict for {corner seconds} $corners {
      dict lappend sums $corner $seconds
    }
  }
  set means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  dict for {corner mean} $means {
    set values [dict get $sums $corner]
    puts [format "Clock %s at %s: %d registers, mean arrival %.1f ps, spread %.1f ps" $clock $corner \
      [llength $values] [expr {$mean * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}]]
  }

  set over 0
  dict for {interface ports} [port_interfaces] {
    set registers [interface_registers $ports]
    dict for {corner mean} $means {
      set worst 0.0
      set worst_register ""
      set count 0
      foreach register $registers {
        if {![dict exists $by_instance $register $corner]} {
          continue
        }
        incr count
        set offset [expr {abs([dict get $by_instance $register $corner] - $mean) * 1e12}]
        if {$offset > $worst} {
          set worst $offset
          set worst_register $register
        }
      }
      set verdict [expr {$worst <= $limit ? "within" : "OVER"}]
      if {$worst > $limit} {
        incr over
      }
      puts [format "Port registers %-5s %-4s %4d registers, worst %.1f ps off the mean (%s %.0f ps) %s" \
        $interface $corner $count $worst $verdict $limit $worst_register]
    }
  }
  return $over
}

# Write a stage's timing report, with port paths in groups of their own
proc report_stage {name} {
  group_path -name inputs -from [all_inputs]
  group_path -name outputs -to [all_outputs]
  file mkdir $::env(REPORTS_DIR)
  set report $::env(REPORTS_DIR)/${name}_timing.rpt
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
  tee -file $report -append [list report_clock_skew -setup]
  tee -file $report -append [list report_clock_skew -hold]
  foreach corner {slow fast} {
    tee -file $report -append [list puts [format "Insertion delay at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]]
  }
  tee -file $report -append [list report_port_arrivals clk $::port_arrival_limit]
  tee -file $report -append [list report_checks -path_delay max -group_path_count 10 -format summary]
  tee -file $report -append [list report_checks -path_delay min -group_path_count 10 -format summary]
  tee -file $report -append [list report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew}]
  tee -file $report -append [list report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew}]
  tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  tee -file $report -append [list report_design_area]
  puts "Wrote $report"
}
