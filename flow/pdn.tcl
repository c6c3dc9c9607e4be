# Power grid of nzega_meu

source flow/settings.tcl

open_step 1_floorplan

# Join the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 stripes, with the ring and pins on Metal5 and TopMetal1
# TopMetal2 is left to the chip. Metal5 stripes over the cells left rails near them
# without a via stack to TopMetal1 (PDN-0179), so Metal5 straps only the macros.
define_pdn_grid -name core -voltage_domains CORE -pins {Metal5 TopMetal1}
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.5 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5
# The pins run upright over the full height (VSS!) or over the array and periphery
# parts (VDDARRAY!, VDD!), so a pitch of 20 um reaches each part with several straps.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

save_step 2_pdn
