# Power grid: Metal1 rails, Metal5 straps, TopMetal1 straps as the block's pins

source [file join [file dirname [info script]] setup.tcl]
check_constraints 3_pdn

# Supply nets
# The SRAMs' VDD! and VDDARRAY! both go to VDD, since the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supplies 3_pdn

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails and Metal5 straps both run along the rows, and the rails
# reach the TopMetal1 straps through via stacks that pass Metal5. Each Metal5
# strap is therefore centred between two rails, where no stack lands.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1.0 / [$block getDbUnitsPerMicron]}]
set strap5_pitch [expr {$strap5_pitch_rows * $row_height}]
set strap5_spacing [expr {$strap5_pitch / 2 - $strap5_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -spacing $strap5_spacing -offset [expr {1.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
# The core grid's Metal5 straps pass over each SRAM and meet its upright
# Metal4 supply pins, which need only the vias between the two.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/3_pdn_${net}.rpt
}
check_macros 3_pdn
save_stage 3_pdn
