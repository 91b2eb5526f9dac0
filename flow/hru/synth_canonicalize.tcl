# Partition instances

# Drop every parameter that the front end writes on the black-box copies, its defaults and even a generate
# loop's index, because the netlist readers of OpenROAD and OpenSTA take none on a cell. The top overrides none.
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:hru_layer]] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:hru_layer
}
puts "Removed parameters from the partition copies: [lsort -unique $names]"
