# Power grid: Metal1 rails under TopMetal1 straps, and Metal5 straps across the SRAMs

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: the TopMetal1 straps are the block's supply pins.
# Metal5 straps in this grid would run along the rails, which pdngen takes for channels that it cannot repair.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them. The offset
# puts a VDD strap over the short VDD! pins at the macro's pin edge in both orientations.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER -halo 4.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 1.0 -pitch 40.0 -offset 15.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
