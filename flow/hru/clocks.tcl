# Top clock arrivals

# Partition row of a point, 0 in the south, from the floorplan's row pitch
proc row_of {y} {
  set row [expr {int(floor(($y - $::first_row + ($::row_pitch - 88.02) / 2) / $::row_pitch))}]
  return [expr {min(max($row, 0), 3)}]
}

proc instance_row {inst} {
  set box [$inst getBBox]
  row_of [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Clock arrival at every register of each clock, midway between early and late: {clock {instance {corner ps}}}.
# Instances go by their database names, whose brackets are escaped, unlike the timer's.
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set arrivals $clock [[sta::sta_to_db_inst [$pin instance]] getName] $corner [expr {$seconds * 1e12}]
      }
    }
  }
  return $arrivals
}

# Arrival at the partitions' internal registers: the top's arrival at each partition's clk pin plus the view's
# insertion delay. {instance {corner ps}}
proc partition_arrivals {} {
  set delays [view_insertion_delays]
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "hru_layer"} continue
    set pin [get_pins [$inst getName]/clk]
    set vertex [lindex [$pin vertices] 0]
    set at [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $at clk]} {
      error "[$inst getName]/clk has no clock arrival"
    }
    dict for {corner seconds} [dict get $at clk] {
      dict set arrivals [$inst getName] $corner [expr {$seconds * 1e12 + [dict get $delays $corner]}]
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Ports grouped by interface. The clock inputs have no port paths, and the scan controls are held by case
# analysis in every mode.
proc port_interfaces {} {
  set interfaces [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk scan_en test_mode}} continue
    if {![regexp {^([a-z]+)_} $name -> prefix]} {
      set prefix $name
    }
    dict lappend interfaces $prefix $port
  }
  return $interfaces
}

# Registers of one interface: those its inputs reach and those that start its outputs' paths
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
      if {![get_property $pin is_port]} {
        lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      }
    }
  }
  if {[llength $outputs]} {
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count [llength $outputs] \
      -endpoint_path_count 1] {
      set pin [get_property $end startpoint]
      if {![get_property $pin is_port]} {
        lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Report insertion delay by clock and row, and the port registers of each interface against their clock's
# mean. Returns the number of figures over the limit (ps).
proc report_clock_arrivals {{limit ""}} {
  if {$limit eq ""} {
    set limit $::port_arrival_limit
  }
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set registers [register_arrivals]
  set partitions [partition_arrivals]
  set over 0

  # Insertion delay and spread of each clock
  set means [dict create]
  dict for {clock arrivals} $registers {
    foreach corner {slow fast} {
      set values [lmap {name corners} $arrivals {dict get $corners $corner}]
      dict set means $clock $corner [mean $values]
      puts [format "Clock %-4s %-4s %5d registers, insertion mean %6.1f min %6.1f max %6.1f, spread %5.1f ps" \
        $clock $corner [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }

  # Rows of clk: spine registers against the partitions' internal registers
  foreach corner {slow fast} {
    set by_row [dict create]
    dict for {name corners} [dict get $registers clk] {
      dict lappend by_row [instance_row [$block findInst $name]] [dict get $corners $corner]
    }
    for {set row 3} {$row >= 0} {incr row -1} {
      set spine [dict get $by_row $row]
      set inside {}
      foreach name [dict keys $partitions] {
        if {[instance_row [$block findInst $name]] == $row} {
          lappend inside [dict get $partitions $name $corner]
        }
      }
      set offset [expr {[mean $spine] - [mean $inside]}]
      set verdict [expr {abs($offset) <= $limit ? "within" : "OVER"}]
      if {abs($offset) > $limit} {
        incr over
      }
      puts [format "Row %d %-4s spine %4d registers mean %6.1f (%6.1f to %6.1f), partitions %s, spine off by %+5.1f ps %s" \
        $row $corner [llength $spine] [mean $spine] [tcl::mathfunc::min {*}$spine] \
        [tcl::mathfunc::max {*}$spine] [join [lmap value $inside {format %.1f $value}] " "] $offset $verdict]
    }
  }

  # Port registers of each interface
  dict for {interface ports} [port_interfaces] {
    set names [interface_registers $ports]
    dict for {clock arrivals} $registers {
      foreach corner {slow fast} {
        set clock_mean [dict get $means $clock $corner]
        set worst 0.0
        set worst_name ""
        set count 0
        foreach name $names {
          if {![dict exists $arrivals $name]} continue
          incr count
          set offset [expr {[dict get $arrivals $name $corner] - $clock_mean}]
          if {abs($offset) >= abs($worst)} {
            set worst $offset
            set worst_name $name
          }
        }
        if {!$count} continue
        set verdict [expr {abs($worst) <= $limit ? "within" : "OVER"}]
        if {abs($worst) > $limit} {
          incr over
        }
        puts [format "Port registers %-7s %-4s %-4s %4d registers, worst %+5.1f ps off the mean (%s %.0f ps) %s" \
          $interface $clock $corner $count $worst $verdict $limit $worst_name]
      }
    }
  }
  return $over
}
