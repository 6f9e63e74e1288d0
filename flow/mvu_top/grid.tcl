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
# The partitions' abstracts obstruct TopMetal2 over their fill, so the core grid stops
# short of them. Their own grid carries the TopMetal2 straps across them at the core
# grid's pitch and offset, through the corridors that the abstracts leave open, untrimmed
# so that the straps reach the partitions' edges.
define_pdn_grid -macro -name partition_grid -cells $partition_master
add_pdn_stripe -grid partition_grid -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch \
    -offset $top2_strap_offset -extend_to_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

pdngen -skip_trim

# The core grid's straps stop 2 um short of each partition, and a short piece of the
# same net and track closes each gap.
set block [ord::get_db_block]
set top2 [[ord::get_db_tech] findLayer TopMetal2]
set bridges 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pieces {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top2} continue
            lappend pieces [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax] $swire]
        }
    }
    set pieces [lsort -integer -index 0 [lsort -integer -index 2 $pieces]]
    foreach piece [lrange $pieces 0 end-1] next [lrange $pieces 1 end] {
        lassign $piece y0 y1 x0 x1 swire
        lassign $next next_y0 next_y1 next_x0
        set gap [expr {$next_x0 - $x1}]
        if {$y0 == $next_y0 && $y1 == $next_y1 && $gap > 0 && $gap <= [dbu $top2_bridge_most]} {
            odb::dbSBox_create $swire $top2 $x1 $y0 $next_x0 $y1 STRIPE
            incr bridges
        }
    }
}
puts "grid: $bridges TopMetal2 bridges at the partitions' edges"
if {$bridges == 0} { error "no TopMetal2 strap reaches a partition" }

# Each strap is one supply pin from end to end, as in release 1.1, and not only the
# pieces that the core grid drew.
set pins 0
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        if {[lsearch -exact [lmap box [$bpin getBoxes] { [$box getTechLayer] getName }] TopMetal2] >= 0} {
            odb::dbBPin_destroy $bpin
        }
    }
    set rows [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top2} continue
            dict lappend rows [list [$wire yMin] [$wire yMax]] [list [$wire xMin] [$wire xMax]]
        }
    }
    dict for {row spans} $rows {
        lassign $row y0 y1
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] x0 x1
        foreach span [lrange $spans 1 end] {
            lassign $span left right
            if {$left > $x1} { error "$net_name strap at y [microns $y0] breaks at x [microns $x1]" }
            set x1 [expr {max($x1, $right)}]
        }
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $top2 $x0 $y0 $x1 $y1
        incr pins
    }
}
puts "grid: $pins TopMetal2 supply pins"

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_grid
