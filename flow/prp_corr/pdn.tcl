# Partition power grid: Metal1 rails, Metal5 and TopMetal1 straps, pins on TopMetal1

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 runs parallel to the rails. A Metal5 strap over a rail, or one wider
# than 1.2 um beside it, cuts the via stacks from the rails to TopMetal1
# (PDN-0179), so each strap lies halfway between two rails and joins TopMetal1
# only.
set row_height 3.78
set m5_width 1.2
set m5_offset [expr {10.5 * $row_height - $m5_width / 2}]
set m5_spacing [expr {$row_height - $m5_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing $m5_spacing -pitch [expr {20 * $row_height}] -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 37.8 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Profile SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo $::env(MACRO_HALO) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
