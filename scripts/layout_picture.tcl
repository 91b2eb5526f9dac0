# Layout picture of a database

read_db $::env(PICTURE_ODB)

# Drop the supply wires from this copy, since the picture fails to render with them
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

puts "picture: $::env(PICTURE_ODB) -> $::env(PICTURE_PNG)"
set die [ord::get_die_area]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $die $::env(PICTURE_PNG)
exit
