# corr_channel power grid: Metal1 rails, TopMetal1 straps and pins, Metal5 straps over the RAMs

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_scan_swap.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 and Metal5 both run east to west, so the rails climb straight to the TopMetal1 straps.
# Metal5 stays free for signals outside the RAMs. The TopMetal1 straps are wide enough for the
# layer's 25% minimum density without fill, but their via stacks keep to seven columns (3 um),
# so they take no more Metal2 to Metal5 tracks than a narrow strap would.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 7

# RAM grid
# VDD straps cross both the periphery supply (VDD!) and the array supply (VDDARRAY!) in either
# orientation, and VSS straps lie between them.
define_pdn_grid -name ram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid ram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
