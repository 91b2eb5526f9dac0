# Netlist for scan simulation

read_db $::env(SCAN_ODB)

# Collect the masters without signal pins, such as well taps and fill
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] SIGNAL]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "scan_netlist: leaving out [llength $physical] masters without signal pins"

# Write the netlist
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST)"
