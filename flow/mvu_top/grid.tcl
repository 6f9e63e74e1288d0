# Top power grid: rails in the band, TopMetal1 and TopMetal2 mesh, TopMetal2 across the partitions

source flow/mvu_top/common.tcl
load_stage 2_1_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name Core -power VDD -ground VSS

# band and channels
# TopMetal1 straps stop at the partitions, whose own TopMetal1 straps are their supply pins.
define_pdn_grid -name top_grid -pins TopMetal2
add_pdn_stripe -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch -offset $top1_strap_offset
add_pdn_stripe -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch -offset $top2_strap_offset
add_pdn_connect -layers {Metal1 TopMetal1}
add_pdn_connect -layers {TopMetal1 TopMetal2}

# partitions
define_pdn_grid -macro -name partition_grid -cells $partition_master
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_grid
