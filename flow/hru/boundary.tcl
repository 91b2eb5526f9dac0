# Partition boundary registers

# Register at the far end of a chain of single-input cells, and the chain from it to the net: {flop cells}, or
# an empty list where the net is driven by logic or a port
proc boundary_source {net} {
  set cells {}
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return {}
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return {}
    }
    if {[$master isSequential]} {
      return [list $inst $cells]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set cells [linsert $cells 0 $inst]
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Whether an input port reaches a register's data input through logic alone
proc port_fed {flop} {
  set pending {}
  foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk pclk scan_en test_mode}} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getSigType] eq "SIGNAL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 0
}

# Whether a cell's logic ends only at one register's data pins, such as a hold register's own next-state mux
proc feeds_only {cell flop} {
  set pending [list $cell]
  set seen [dict create]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[dict size $seen] > 64} {
      return 0
    }
    set master [$inst getMaster]
    if {$inst eq $flop} continue
    if {[$master isSequential] || [$master isBlock]} {
      return 0
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]]} {
        return 0
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
          lappend pending [$iterm getInst]
        }
      }
    }
  }
  return 1
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "boundary: [$inst getName] has no output"
}

# Copy a cell with its inputs on the same nets and its output on a new net
proc copy_cell {inst name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [odb::dbNet_create $block ${name}_out]
    } else {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  return $copy
}

# Give every partition its own launch registers and place them beside its pins
# Synthesis merges equal registers, so one request or reset register can drive all eight partitions from one
# place on the spine. Each partition gets a copy of every register that reaches its input pins through buffers
# and inverters alone, with its own copy of those cells, and the copies are held beside the partition's pins
# while the rest of the spine is placed. Returns the held registers.
proc place_boundary_registers {inset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Trace every partition input to its register
  set paths {}
  set reach [dict create]
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "hru_layer"} continue
    foreach pin [$partition getITerms] {
      set name [[$pin getMTerm] getName]
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [regexp {^(clk|scan_)} $name]} continue
      set source [boundary_source [$pin getNet]]
      if {![llength $source]} continue
      lassign $source flop cells
      lappend paths [list $partition $pin $flop $cells]
      dict set reach [$flop getName] [$partition getName] 1
    }
  }

  # Registers that also drive spine logic
  # Such a register stays where that logic needs it, so no partition keeps it: a kept one pulled the register
  # that also feeds the configuration reset tree to the first partition, and its pin took 692.7 ps of 650.
  set chain_cells [dict create]
  foreach path $paths {
    lassign $path partition pin flop cells
    foreach cell $cells {
      dict set chain_cells [$flop getName] [$cell getName] 1
    }
  }
  set shared [dict create]
  foreach flop_name [dict keys $reach] {
    set flop [$block findInst $flop_name]
    set nets [list [[signal_output $flop] getNet]]
    if {[dict exists $chain_cells $flop_name]} {
      foreach cell_name [dict keys [dict get $chain_cells $flop_name]] {
        lappend nets [[signal_output [$block findInst $cell_name]] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        # Scan inputs don't count, since the chains are stitched again after placement.
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq "hru_layer"} continue
        if {[dict exists $chain_cells $flop_name] && [dict exists [dict get $chain_cells $flop_name] [$load getName]]} continue
        if {[feeds_only $load $flop]} continue
        dict set shared $flop_name 1
      }
      if {[llength [$net getBTerms]]} {
        dict set shared $flop_name 1
      }
    }
  }

  # Copy shared registers and their cells, one copy a partition
  # The first partition that a register reaches keeps it, unless the register also drives spine logic.
  set copies [dict create]
  set copied 0
  foreach path $paths {
    lassign $path partition pin flop cells
    set partitions [dict keys [dict get $reach [$flop getName]]]
    if {![dict exists $shared [$flop getName]] &&
        ([llength $partitions] == 1 || [lindex $partitions 0] eq [$partition getName])} {
      dict set held [$flop getName] $partition
      continue
    }
    set suffix [string map {u_ ""} [$partition getName]]
    set key [$flop getName],[$partition getName]
    if {![dict exists $copies $key]} {
      set copy [copy_cell $flop "[$flop getName]_$suffix"]
      dict set copies $key $copy
      dict set held [$copy getName] $partition
      incr copied
    }
    set net [[signal_output [dict get $copies $key]] getNet]
    foreach cell $cells {
      set cell_key [$cell getName],[$partition getName]
      if {![dict exists $copies $cell_key]} {
        set cell_copy [copy_cell $cell "[$cell getName]_$suffix"]
        foreach iterm [$cell_copy getITerms] {
          if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        dict set copies $cell_key $cell_copy
      }
      set net [[signal_output [dict get $copies $cell_key]] getNet]
    }
    $pin disconnect
    $pin connect $net
  }

  # Remove cells left without loads
  set candidates {}
  foreach path $paths {
    foreach inst [lindex $path 3] {
      lappend candidates [$inst getName]
    }
  }
  set candidates [lsort -unique $candidates]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name $candidates {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[signal_output $inst] getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      }
    }
  }

  # Hold each partition's registers beside the mean of the pins that they drive
  # A register that an input port reaches through logic alone stays free, because the port's budget leaves
  # no time to cross the spine (trk_ready to each lane's resp_ready missed by 29 ps at global route).
  set held_insts {}
  set free 0
  dict for {name partition} $held {
    set flop [$block findInst $name]
    if {[port_fed $flop]} {
      incr free
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach path $paths {
      lassign $path path_partition pin
      if {$path_partition ne $partition} continue
      set source [boundary_source [$pin getNet]]
      if {[lindex $source 0] ne $flop} continue
      lassign [$pin getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$count} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set box [$partition getBBox]
    set width [[$flop getMaster] getWidth]
    if {$x <= [$box xMin] + 1} {
      set x [expr {$x - round($inset * $dbu) - $width}]
    } else {
      set x [expr {$x + round($inset * $dbu)}]
    }
    $flop setLocation [expr {round($x)}] [expr {round($y)}]
    $flop setPlacementStatus FIRM
    lappend held_insts $flop
  }
  puts "boundary: [dict size $shared] registers also drive spine logic: [lsort [dict keys $shared]]"
  puts "boundary: $copied register copies, $removed cells removed, [llength $held_insts] registers held beside the pins, $free fed by ports left free"
  return $held_insts
}
