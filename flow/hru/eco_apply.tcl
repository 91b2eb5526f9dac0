# Top engineering change, applied to the routed database

set build $::env(HRU_BUILD)
read_db $build/5_2_route.odb
set block [ord::get_db_block]

# Swap each listed cell to its new flavour, whose footprint and pins are the same
proc swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco: $name does not take $master_name"
  }
  incr ::swapped
}

set swapped 0
source $build/5_3_eco_swaps.tcl
puts "eco: swapped $swapped cells"
write_db $build/5_3_eco.odb
puts "eco: wrote $build/5_3_eco.odb"
