# Power grid of the partition

source flow/common.tcl
load_stage 2_2_scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails reach TopMetal1 through via stacks, since Metal5 runs parallel to them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -offset $strap5_offset -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
# Every TopMetal1 strap takes the rails up through via stacks, and a gcell under one
# keeps only two thirds of its vertical tracks. So one strap runs in the halo east of
# the bank column, where no rail needs a stack, and the gcells at the column's corners,
# where the channels' wires turn, keep all of theirs.
set block [ord::get_db_block]
set core_left [microns [[$block getCoreArea] xMin]]
set column_right [microns [[[lindex [instances_of $bank_master] 0] getBBox] xMax]]
set strap_top_step [expr {$strap_top_pitch / 2}]
set strap_top_offset [expr {fmod($column_right + $macro_halo / 2 - $core_left, $strap_top_step)}]
if {$strap_top_offset < $strap_top_width} {
    set strap_top_offset [expr {$strap_top_offset + $strap_top_step}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
    -offset $strap_top_offset -spacing [expr {$strap_top_step - $strap_top_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# banks and field
# Their supply pins run upright on Metal4 over the full height, and the Metal5 straps
# cross them at a pitch short enough that every pin section meets a strap of its net.
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -offset $strap5_offset -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_grid
