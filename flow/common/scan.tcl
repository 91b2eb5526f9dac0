# Scan flops and chains

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

# Swap every flop for the scan flop of the same edge, drive and threshold voltage, keeping its name. SE goes to
# the enable port, and SI to the flop's own QN until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [is_scan_flop $inst]} {
      continue
    }
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
      if {[string match ICG* $master_name]} {
        continue
      }
      error "[$inst getName] ($master_name) has no scan equivalent"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "No scan master SDF${edge}x${drive}_$suffix for [$inst getName]"
    }

    # Recreate the instance under its own name and in its own place
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
      $flop setOrient $orientation
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }

    # Tie SI to the flop's own output for now
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_qn]
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [$output getNet]
    incr swapped
  }
  puts "Swapped $swapped flops for scan flops"
  return $swapped
}

# What drives a net: {port BTERM}, {pin ITERM} or an empty list
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Port at the root of a clock pin's tree, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Stitch the scan flops of one clock into chains first to first+count-1 of the scan ports, by location. The die
# is cut into one band per chain, north to south, and each band is swept in an even number of strips, east then
# west, so that every chain starts and ends near the west edge. A chain never ends on a flop that matches
# avoid_last, such as a synchronizer's first stage.
proc stitch_scan_chains {clock_port in_port out_port first count strip_height {avoid_last {}}} {
  set block [ord::get_db_block]

  # Collect the flops of the clock
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [clock_root [$inst findITerm CLK]] ne $clock_port} {
      continue
    }
    set location [$inst getLocation]
    lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]
  puts "Stitching $total flops on $clock_port into $count chains"

  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set band [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

    # Sweep the band in strips
    set top [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set strips [expr {max(2, 2 * round(($top - $bottom) / (2.0 * [ord::microns_to_dbu $strip_height])))}]
    set strip_size [expr {max(1, ($top - $bottom + 1) / double($strips))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set members {}
      foreach flop $band {
        if {min($strips - 1, int(($top - [lindex $flop 2]) / $strip_size)) == $strip} {
          lappend members $flop
        }
      }
      set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
      lappend ordered {*}[lsort -integer $direction -index 1 $members]
    }
    set ordered [lmap flop $ordered {lindex $flop 0}]

    # Keep the chain's end off a flop that must not drive the port
    if {$avoid_last ne "" && [string match $avoid_last [[lindex $ordered end] getName]]} {
      set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }

    # Connect SI to the previous flop's QN, and the port to the last QN
    set previous [port_net ${in_port}\[$chain\]]
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set out [$block findBTerm ${out_port}\[$chain\]]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
      remove_dead_driver $old
    }
    lappend lengths [llength $ordered]
  }
  puts "Chain lengths: $lengths"
  return $lengths
}

# Remove a net, and the tie cell that drove it, once nothing reads it
proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Put a buffer between a port and the rest of its net, beside the port's pin. buffer_ports runs before the
# chains exist, and insert_buffer crashes in this build.
proc buffer_port {port_name master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  set base [string map {[ _ ] {}} $port_name]
  set inner [odb::dbNet_create $block ${base}_buffered]
  set buffer [odb::dbInst_create $block $master ${base}_buffer]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$buffer findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      set buffer_input $pin
    } else {
      set buffer_output $pin
    }
  }

  # Inputs feed the old loads through the buffer, outputs see the old driver through it
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    $buffer_input connect $net
    $buffer_output connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    $buffer_input connect $net
    $buffer_output connect $inner
  }

  # Start it at the pin, for the legalizer to move onto a row
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}
