# Top power grid

set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(HRU_BUILD)
read_db $build/2_floorplan.odb
set core [[ord::get_db_block] getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps
# M1/M2 rails follow the spine's rows. The M5 straps cover the rows of the spine only. M6 also runs through the
# channels and margins, and pdngen leaves it out over the partitions.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
set rows_west [expr {($die_width - $spine_width) / 2 + $row_halo}]
set rows_width [expr {$spine_width - 2 * $row_halo}]
set m5_straps [expr {int(($rows_width - 2 * $m5_width - $m5_spacing) / $m5_pitch) + 1}]
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$rows_west + 0.3 - $core_west}] -number_of_straps $m5_straps
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513

# Straps over the die
# M2, M6 and M8 all run horizontally, so vertical M7 straps over the whole die join the spine's and the
# partitions' M6 to the M8 and M9 mesh above. The bumps land on M9, whose straps lie on the 8.64 um grid of the
# die (VSS centred at 2.16 um, VDD at 6.48 um), where signoff/hru.toml places the feed points. Offsets count
# from the core, hence the core edge in each.
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4 - $core_west}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4 - $core_south}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4 - $core_west}]

# Connect the layers
# The kit's deck wants 45 nm between V6 cuts where pdngen puts 34 nm, and M8 to M9 arrays break the GDS
# without a cut pitch, so both connections get one.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
# Each partition brings its supply out on M6 straps across its whole width. The M7 straps above join them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hru_layer -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check the grid
# The nets have no pins, since the bumps feed them, so the check takes every shape as reachable from any other.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
