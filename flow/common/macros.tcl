# Macro slots

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Pair every instance with its slot: {instance x y orientation halo}, in DBU
proc slot_assignments {macro_slots} {
  set assignments {}
  dict for {master slots} $macro_slots {
    set instances [instances_of $master]
    if {[llength $instances] != [llength $slots]} {
      error "Expected [llength $slots] instances of $master, found [llength $instances]"
    }
    foreach inst $instances slot $slots {
      lassign $slot x y orientation halo
      set halo [lmap side $halo {ord::microns_to_dbu $side}]
      lappend assignments [list $inst [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $orientation $halo]
    }
  }
  return $assignments
}
