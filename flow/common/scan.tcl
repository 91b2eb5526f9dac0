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

# Restitch by clock tree
# Once the tree is built, the flops of one clock are chained again in the order of a walk down the tree, so
# that consecutive flops share a leaf wherever the chain lengths allow. Flops on a leaf go in nearest-neighbour
# order, and the subtrees below a net in nearest-centroid order. Each chain keeps its ports and the buffers in
# front of them. A synchronizer's stages stay together, first stage ahead, so that no chain ends on one.
proc restitch_by_clock {clock_port in_port out_port first count} {
  set block [ord::get_db_block]

  # Collect the flops, and pair each synchronizer's stages
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [clock_root [$inst findITerm CLK]] eq $clock_port} {
      lappend flops $inst
    }
  }
  set second [dict create]
  foreach inst $flops {
    if {[regexp {^(.*)/stage1[^/]*$} [$inst getName] -> prefix]} {
      set partners {}
      foreach other $flops {
        if {$other ne $inst && [string first $prefix/ [$other getName]] == 0} {
          lappend partners [$other getName]
        }
      }
      if {[llength $partners] != 1} {
        error "restitch: [$inst getName] has [llength $partners] second stages"
      }
      dict set second [$inst getName] [$block findInst [lindex $partners 0]]
    }
  }
  set paired [lmap inst [dict values $second] {$inst getName}]
  set units [dict create]
  foreach inst $flops {
    if {[$inst getName] in $paired} continue
    set unit [list $inst]
    if {[dict exists $second [$inst getName]]} {
      lappend unit [dict get $second [$inst getName]]
    }
    dict lappend units [[[$inst findITerm CLK] getNet] getName] $unit
  }

  # Find each chain's head net and tail pin before the old chains go
  set heads {}
  set tails {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    lappend heads [chain_head [port_net ${in_port}\[$chain\]]]
    lappend tails [chain_tail [$block findBTerm ${out_port}\[$chain\]]]
  }

  # Take the old chains apart, and the buffers that served them alone
  set old_nets {}
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend old_nets [$scan_input getNet]
    }
    $scan_input disconnect
  }
  foreach tail $tails {
    if {[$tail getNet] ne "NULL"} {
      lappend old_nets [$tail getNet]
    }
    $tail disconnect
  }
  set removed 0
  foreach net [lsort -unique $old_nets] {
    incr removed [remove_dead_buffers $net $heads]
  }

  # Order the flops by a walk down the tree
  set root [[$block findBTerm $clock_port] getNet]
  lassign [net_point $root] x y
  set order [tree_order $root $units x y]
  set total [llength [concat {*}$order]]
  if {$total != [llength $flops]} {
    error "restitch: the walk down the tree from $clock_port reached $total of [llength $flops] flops"
  }

  # Cut the order into chains and connect them
  set lengths {}
  set position 0
  set done 0
  for {set index 0} {$index < $count} {incr index} {
    set limit [expr {$index == $count - 1 ? $total : ($index + 1) * $total / $count}]
    set previous [lindex $heads $index]
    set length 0
    while {$position < [llength $order] && ($length == 0 || $done + [llength [lindex $order $position]] <= $limit)} {
      foreach flop [lindex $order $position] {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block [$flop getName]_qn]
        }
        set previous [$output getNet]
        incr length
        incr done
      }
      incr position
    }
    [lindex $tails $index] connect $previous
    lappend lengths $length
  }
  puts "restitch: $clock_port chains from $first: $lengths, $removed scan buffers removed"
  return $lengths
}

# Net that feeds a chain's first flop: the port's net, or the output of the port buffer
proc chain_head {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      return $net
    }
  }
  if {[llength $loads] != 1 || ![is_single_buffer [[lindex $loads 0] getInst]]} {
    error "restitch: [$net getName] feeds neither a scan input nor a port buffer"
  }
  [single_output [[lindex $loads 0] getInst]] getNet
}

# Pin that reads a chain's last flop: the port itself, or the input of the port buffer
proc chain_tail {bterm} {
  lassign [net_driver [$bterm getNet]] kind driver
  if {$kind ne "pin"} {
    error "restitch: [$bterm getName] has no driving pin"
  }
  if {[is_single_buffer [$driver getInst]]} {
    return [single_input [$driver getInst]]
  }
  if {![is_scan_flop [$driver getInst]]} {
    error "restitch: [$bterm getName] is driven by [[$driver getInst] getName], neither a flop nor a buffer"
  }
  return $bterm
}

proc is_single_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && [string match BUF* [$master getName]]}
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "restitch: [$inst getName] has no input"
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "restitch: [$inst getName] has no output"
}

# Remove buffers left with no load, walking back from a net, and return how many went
proc remove_dead_buffers {net kept} {
  set removed 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] || $net in $kept} {
      return $removed
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "pin" || ![is_single_buffer [$driver getInst]]} {
      return $removed
    }
    set buffer [$driver getInst]
    set input [[single_input $buffer] getNet]

    # Destroying the buffer here left a stale pin in the timer, and the next repair_design stopped with ORD-2018,
    # so the buffer is only disconnected and listed in ::dead_buffers, for the caller to destroy after its last
    # timing step.
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    lappend ::dead_buffers $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Location of a net's driver, or of its first pin, in database units
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  error "restitch: [$net getName] has no pins"
}

# Buffers, inverters and clock gates carry the tree down
proc is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {![[$inst getMaster] isBlock] && ([string match BUF* $name] || [string match INV* $name] || [string match ICG* $name])}
}

proc unit_point {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  return [list $x $y]
}

# Units below a clock net in walk order, starting from the point in the named variables, which is left at
# the last unit
proc tree_order {net units x_name y_name} {
  upvar $x_name x
  upvar $y_name y

  # Gather the leaf's own units and the subtrees below it
  set items {}
  if {[dict exists $units [$net getName]]} {
    foreach unit [dict get $units [$net getName]] {
      lassign [unit_point $unit] ux uy
      lappend items [list unit $unit $ux $uy]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_clock_cell $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set centroid [subtree_centroid [$output getNet] $units]
        if {[llength $centroid]} {
          lappend items [list tree [$output getNet] {*}$centroid]
        }
      }
    }
  }

  # Visit them nearest first
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind value
    set items [lreplace $items $best $best]
    if {$kind eq "unit"} {
      lappend order $value
      lassign [unit_point $value] x y
    } else {
      lappend order {*}[tree_order $value $units x y]
    }
  }
  return $order
}

# Mean place of the units below a net, or an empty list if there are none
proc subtree_centroid {net units} {
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $units [$current getName]]} {
      foreach unit [dict get $units [$current getName]] {
        lassign [unit_point $unit] ux uy
        set sum_x [expr {$sum_x + $ux}]
        set sum_y [expr {$sum_y + $uy}]
        incr found
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_cell $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$found == 0} {
    return {}
  }
  list [expr {$sum_x / $found}] [expr {$sum_y / $found}]
}
