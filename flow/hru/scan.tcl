# Top scan flops

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
source $flow/../common/scan.tcl
set build $::env(HRU_BUILD)
read_db $build/3_pdn.odb

# Swap the spine's flops
# Every flop of the spine takes its SDFH twin, with SE on scan_en and SI on its own QN until the chains are
# stitched after placement. The partitions bring their own chains.
swap_scan_flops $scan_enable
global_connect

write_db $build/3_scan.odb
puts "scan: wrote $build/3_scan.odb"
