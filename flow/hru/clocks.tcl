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

# Clock buffers

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place a clock buffer between two nets, at a point in microns
proc place_clock_buffer {master_name name input output x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Delay an input pin by one buffer, or take the delay buffer in front of it away again
proc add_delay {iterm name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$iterm getNet]
  set output [clock_net ${name}_net]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  $iterm connect $output
  place_clock_buffer $::clock_delay_buffer $name $input $output [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc delay_in_front {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match *_delay_* [[$driver getInst] getName]]} {
      return [$driver getInst]
    }
  }
  return NULL
}

proc remove_delay {iterm} {
  set net [$iterm getNet]
  set buffer [delay_in_front $iterm]
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $input
}

# Edits to the tree on a routed database go inside an incremental global route, and each round's new buffers
# are legalized and routed before the next measurement.
set ::balance_parasitics placement
set ::balance_open 0
set ::delay_stage ""
set ::delay_serial 0

proc begin_clock_edit {} {
  if {$::balance_parasitics eq "global_routing" && !$::balance_open} {
    global_route -start_incremental
    set ::balance_open 1
  }
}

proc end_clock_edit {} {
  if {$::balance_open} {
    detailed_placement
    global_route -end_incremental
    set ::balance_open 0
  }
}

# Mean arrival of each branch, each partition and each row's partitions: {key {corner ps}}
proc branch_arrivals {} {
  global branch_registers
  set registers [dict get [register_arrivals] clk]
  set found [dict create]
  dict for {branch names} $branch_registers {
    foreach corner {slow fast} {
      dict set found $branch $corner [mean [lmap name $names {dict get $registers $name $corner}]]
    }
  }
  set partitions [partition_arrivals]
  foreach corner {slow fast} {
    for {set row 0} {$row < 4} {incr row} {
      set values {}
      dict for {name corners} $partitions {
        if {[instance_row [[ord::get_db_block] findInst $name]] == $row} {
          lappend values [dict get $corners $corner]
        }
      }
      dict set found $row,partition $corner [mean $values]
    }
    dict set found latest $corner [tcl::mathfunc::max {*}[lmap branch [dict keys $branch_registers] {
      dict get $found $branch $corner}]]
    for {set row 0} {$row < 4} {incr row} {
      set values {}
      foreach branch [dict keys $branch_registers] {
        if {[string match $row,* $branch]} {
          lappend values [dict get $found $branch $corner]
        }
      }
      dict set found $row,latest $corner [tcl::mathfunc::max {*}$values]
    }
  }
  return $found
}

# Move branches towards their targets, all at once in rounds. Each round takes the step, one delay buffer more
# or one less, that the measured delay per buffer at each corner predicts will bring the worse corner's error
# closest to zero, and a branch ends when no step would gain a picosecond. A wire-heavy branch and the
# partitions' cell-heavy insertion do not scale alike between the corners, so the corners can ask for opposite
# steps, and the step then serves the worse one. An early branch takes several buffers in its first round. A
# step that makes the worse error grow is undone and ends the branch. branches holds {label {input target
# arrival}}, where the input pin is delayed, and target and arrival name keys of branch_arrivals.
proc balance {branches} {
  set state [dict map {label branch} $branches {list 0 0 Inf {slow 20.0 fast 12.0} {}}]
  set active [dict keys $branches]
  set report {}
  while {[llength $active]} {
    end_clock_edit
    estimate_parasitics -$::balance_parasitics
    set arrivals [branch_arrivals]
    set next {}
    foreach label $active {
      lassign [dict get $branches $label] iterm target arrival
      lassign [dict get $state $label] count step previous per_buffer previous_error
      set goal [dict get $arrivals $target]
      set error [dict map {corner value} [dict get $arrivals $arrival] {expr {[dict get $goal $corner] - $value}}]
      set worst [tcl::mathfunc::max {*}[lmap value [dict values $error] {expr {abs($value)}}]]
      if {$step != 0} {
        set per_buffer [dict map {corner value} $per_buffer {
          expr {max(3.0, ([dict get $previous_error $corner] - [dict get $error $corner]) / double($step))}
        }]
      }
      set summary [join [lmap {corner value} $error {format "%s %+.1f" $corner $value}] ", "]
      if {$step != 0 && $worst >= $previous} {
        begin_clock_edit
        if {$step > 0} {
          for {set index 0} {$index < $step} {incr index} {
            remove_delay $iterm
            incr count -1
          }
        } else {
          add_delay $iterm ${label}_delay_$::delay_stage[incr ::delay_serial]
          incr count
        }
        dict set report $label [list $count "about [format %.1f $previous] ps off"]
        continue
      }

      # Predict the worse corner's error after one buffer more or one less
      set add [tcl::mathfunc::max {*}[lmap {corner value} $error {expr {abs($value - [dict get $per_buffer $corner])}}]]
      set remove Inf
      if {[delay_in_front $iterm] ne "NULL"} {
        set remove [tcl::mathfunc::max {*}[lmap {corner value} $error {expr {abs($value + [dict get $per_buffer $corner])}}]]
      }
      if {$add < $worst - 1.0 && $add <= $remove} {
        set step [expr {$count == 0 ? max(1, int([dict get $error slow] / [dict get $per_buffer slow] - 0.5)) : 1}]
        begin_clock_edit
        for {set index 0} {$index < $step} {incr index} {
          add_delay $iterm ${label}_delay_$::delay_stage[incr ::delay_serial]
          incr count
        }
      } elseif {$remove < $worst - 1.0} {
        set step -1
        begin_clock_edit
        remove_delay $iterm
        incr count -1
      } else {
        dict set report $label [list $count $summary]
        continue
      }
      dict set state $label [list $count $step $worst $per_buffer $error]
      lappend next $label
    }
    set active $next
  }
  end_clock_edit
  dict for {label result} $report {
    puts [format "balance: %-18s %+3d delay buffers, left %s" $label {*}$result]
  }
}

# Balance the clk tree: each row's spine root to its partitions, and each branch below a root to the same
# The partitions keep their arrivals. Delaying one of a tap's two partitions changes the tap's load and moved
# the other by up to 40 ps at global route, so they are left to the trunk's symmetry.
proc balance_clock_tree {} {
  global branch_registers
  set block [ord::get_db_block]
  set roots [dict create]
  for {set row 0} {$row < 4} {incr row} {
    dict set roots row_$row [list [[$block findInst clk_spine_root_buffer_$row] findITerm A] $row,partition $row,latest]
  }
  balance $roots
  set branches [dict create]
  foreach branch [dict keys $branch_registers] {
    lassign [split $branch ,] row kind
    dict set branches ${kind}_$row [list [[$block findInst clk_${kind}_buffer_$row] findITerm A] $row,partition $branch]
  }
  balance $branches
}

# Useful skew at an input's capture registers
# Each register that the input reaches and that misses the setup target (ps) at the slow corner is clocked later
# by delay buffers in front of its clk pin, shared by the registers of one leaf net, while its arrival stays at
# least a margin inside the limit on a port register's distance from the clock's mean at both corners. Returns
# the number of delay buffers added.
proc delay_captures {port target margin} {
  set block [ord::get_db_block]
  set arrivals [dict get [register_arrivals] clk]
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean [lmap {name corners} $arrivals {dict get $corners $corner}]]
  }
  set per_buffer {slow 19.0 fast 12.0}

  # Registers that miss the target, grouped by leaf net
  set groups [dict create]
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $target] {
    set slack [get_property $end slack]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $end endpoint]]]
    set name [$inst getName]
    if {![dict exists $arrivals $name]} continue
    set clock_pin [$inst findITerm CLK]
    set room Inf
    foreach corner {slow fast} {
      set left [expr {[dict get $means $corner] + $::port_arrival_limit - $margin - [dict get $arrivals $name $corner]}]
      set room [expr {min($room, floor($left / [dict get $per_buffer $corner]))}]
    }
    set need [expr {int(ceil(($target - $slack) / [dict get $per_buffer slow]))}]
    dict lappend groups [[$clock_pin getNet] getName] [list $clock_pin $need [expr {int($room)}] $slack]
  }

  # One chain a leaf, as long as its most needy register asks and its least roomy one allows
  set added 0
  set serial 0
  set chains [dict create]
  set chain_pins [dict create]
  dict for {leaf members} $groups {
    set need [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    set room [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    set count [expr {max(0, min($need, $room))}]
    set pins [lmap member $members {lindex $member 0}]
    puts [format "skew: %-36s %2d registers, worst %+6.1f ps, %d delay buffers" $leaf [llength $pins] \
      [tcl::mathfunc::min {*}[lmap member $members {lindex $member 3}]] $count]
    if {!$count} continue
    begin_clock_edit
    set dbu [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [$pin getAvgXY] found px py
      set x [expr {$x + $px / double($dbu) / [llength $pins]}]
      set y [expr {$y + $py / double($dbu) / [llength $pins]}]
    }
    for {set index 0} {$index < $count} {incr index} {
      set name ${port}_skew_[incr serial]
      set input [[lindex $pins 0] getNet]
      set output [clock_net ${name}_net]
      foreach pin $pins {
        $pin disconnect
        $pin connect $output
      }
      dict lappend chains $leaf [place_clock_buffer $::clock_delay_buffer $name $input $output $x $y]
      incr added
    }
    dict set chain_pins $leaf $pins
  }
  end_clock_edit

  # Measure, and take the last buffer off each chain that puts a register past the limit less half the margin
  while {$added} {
    estimate_parasitics -$::balance_parasitics
    set arrivals [dict get [register_arrivals] clk]
    foreach corner {slow fast} {
      dict set means $corner [mean [lmap {other corners} $arrivals {dict get $corners $corner}]]
    }
    set removed 0
    dict for {leaf buffers} $chains {
      if {![llength $buffers]} continue
      set over 0
      foreach pin [dict get $chain_pins $leaf] {
        set name [[$pin getInst] getName]
        foreach corner {slow fast} {
          if {[dict get $arrivals $name $corner] > [dict get $means $corner] + $::port_arrival_limit - $margin / 2.0} {
            set over 1
          }
        }
      }
      if {!$over} continue
      begin_clock_edit
      set buffer [lindex $buffers end]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach pin [dict get $chain_pins $leaf] {
        $pin disconnect
        $pin connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict set chains $leaf [lrange $buffers 0 end-1]
      puts "skew: $leaf takes one delay buffer off"
      incr added -1
      incr removed
    }
    end_clock_edit
    if {!$removed} break
  }
  return $added
}
