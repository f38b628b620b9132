source flow/settings.tcl
load_stage 2_scan_swap

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring on TopMetal1 and TopMetal2 lies in the margin between core and pads and is fed by the six
# VDD and six VSS pads. TopMetal1 runs up and TopMetal2 across, and the Metal1 rails reach TopMetal1
# through via stacks where the straps cross them.
# Metal5 carries no strap over the rows: parallel to the rails, it could reach them only through
# those stacks and would block them for the rows beneath it, which the grid tool then reports as
# unfed (PDN-0179). Metal5 serves the SRAM grids below.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $followpin_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4.0}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4 over the whole macro, but
# VDD! covers only its lowest 39 um. Metal5 straps at a short pitch cross every pin and join
# TopMetal1 above.
set srams [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    $inst getName
}]
define_pdn_grid -name sram_grid -macro -instances $srams -voltage_domains CORE -halo {4.0 4.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -spacing $sram_strap_width \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Every supply shape and pin must hang together from the pads on.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
