# Partition power grid: Metal1 rails under TopMetal1 straps, Metal5 over the SRAMs, pins on TopMetal1

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 runs parallel to the rails, and straps of it in the logic part cut
# the rails' via stacks to TopMetal1 (PDN-0179), so Metal5 carries supply over
# the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 37.8 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Profile SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo $::env(MACRO_HALO) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
