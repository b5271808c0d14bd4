# corr_channel scan flops, before the power grid

source [file join [file dirname [info script]] .. common scan.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/1_floorplan.odb

set count [scan_swap scan_en]
puts "scan_swap: $count flops now scan flops"

write_db $build_dir/2_scan_swap.odb
