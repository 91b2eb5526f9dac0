# Hold buffers by class

# Run on a database with openroad -db. Hold repair names its buffers hold<N>. Each one is put in the class of
# the path it sits on: a port path where a port drives it or it reaches a port, a scan hop where a register's
# output reaches only scan inputs, and functional otherwise. Scan hops are split by whether both registers
# hang on the same clock leaf.
set block [ord::get_db_block]

proc is_buffer_inst {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [string match BUF* [$master getName]]}
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return NULL
}

# Walk back through buffers to the driver: {port NAME}, {pin ITERM} or {none}
proc source_of {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[signal_pin $inst in] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none]
    }
    if {![is_buffer_inst [$driver getInst]]} {
      return [list pin $driver]
    }
    set inst [$driver getInst]
  }
  error "hold_buffers: buffer chain too deep at [$inst getName]"
}

# Walk forward through buffers to every endpoint: a list of {port NAME} and {pin ITERM}
proc sinks_of {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [signal_pin $current out]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer_inst [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

set counts [dict create port 0 scan_same_leaf 0 scan_other_leaf 0 functional 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![is_buffer_inst $inst]} continue
  incr total
  lassign [source_of $inst] kind source
  set sinks [sinks_of $inst]
  set class functional
  if {$kind eq "port" || [llength [lsearch -all -index 0 $sinks port]]} {
    set class port
  } elseif {$kind eq "pin" && [[$source getInst] findITerm CLK] ne "NULL" && [llength $sinks]} {
    set scan 1
    set same 1
    set source_clock [[[$source getInst] findITerm CLK] getNet]
    foreach sink $sinks {
      set pin [lindex $sink 1]
      if {[[$pin getMTerm] getName] ne "SI" || [[$pin getInst] findITerm CLK] eq "NULL"} {
        set scan 0
        break
      }
      if {[[[$pin getInst] findITerm CLK] getNet] ne $source_clock} {
        set same 0
      }
    }
    if {$scan} {
      set class [expr {$same ? "scan_same_leaf" : "scan_other_leaf"}]
    }
  }
  dict incr counts $class
}

puts [format "hold buffers: %d in all" $total]
dict for {class count} $counts {
  puts [format "hold buffers: %-16s %6d" $class $count]
}
if {$total == 0} {
  error "hold_buffers: no hold buffers found, so the database is not the one expected"
}
