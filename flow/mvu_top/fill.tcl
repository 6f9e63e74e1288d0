# Metal fill of the routed top

source flow/mvu_top/backend.tcl
load_built_stage 5_2_route

# Metal1 to TopMetal1
# The partitions' abstracts obstruct these layers, so the fill goes into the band, the
# channels and the margins. It keeps the partition's rules: 0.6 um from every shape, 2 um
# inside the die edge (3 um on TopMetal1).
density_fill -rules flow/metal_fill.json

# Each partition is filled to its own edge less 2 um (3 um on the top metals), so the
# top keeps its fill as far outside the partition's outline.
set block [ord::get_db_block]
set keepouts {}
foreach inst [partition_instances] {
    lappend keepouts [$inst getBBox]
}
set removed 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    set margin [dbu [expr {[string match TopMetal* $layer] ? $partition_top_fill_keepout : $partition_fill_keepout}]]
    foreach keepout $keepouts {
        if {[$box xMax] > [$keepout xMin] - $margin && [$box xMin] < [$keepout xMax] + $margin &&
                [$box yMax] > [$keepout yMin] - $margin && [$box yMin] < [$keepout yMax] + $margin} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}
puts "fill: $removed shapes removed beside the partitions"

# TopMetal2 between the straps
# Rows of fill lie in the bands between the grid's TopMetal2 straps, clear of the
# straps, of the partitions and of the die edge.
set top2 [[ord::get_db_tech] findLayer TopMetal2]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $top2} {
                lappend straps [list [$wire yMin] [$wire yMax]]
            }
        }
    }
}
set straps [lsort -unique -integer -index 0 $straps]
set die [$block getDieArea]
set clearance [dbu $top2_fill_clearance]
set edge [dbu $top2_fill_edge]
set bands {}
set below [expr {[$die yMin] + $edge - $clearance}]
foreach strap [concat $straps [list [list [expr {[$die yMax] - $edge + $clearance}] 0]]] {
    lassign $strap strap_bottom strap_top
    set band_bottom [expr {$below + $clearance}]
    set band_top [expr {$strap_bottom - $clearance}]
    if {$band_top - $band_bottom >= [dbu $top2_fill_height]} { lappend bands [list $band_bottom $band_top] }
    set below [expr {max($below, $strap_top)}]
}
set free_spans {}
set left [expr {[$die xMin] + $edge}]
foreach keepout [lsort -integer -index 0 [lmap box $keepouts { list [$box xMin] [$box xMax] }]] {
    lassign $keepout keepout_left keepout_right
    lappend free_spans [list $left [expr {$keepout_left - [dbu $partition_top_fill_keepout]}]]
    set left [expr {$keepout_right + [dbu $partition_top_fill_keepout]}]
}
lappend free_spans [list $left [expr {[$die xMax] - $edge}]]
set partition_bottom [expr {[tcl::mathfunc::min {*}[lmap box $keepouts { $box yMin }]] - [dbu $partition_top_fill_keepout]}]
set partition_top [expr {[tcl::mathfunc::max {*}[lmap box $keepouts { $box yMax }]] + [dbu $partition_top_fill_keepout]}]
set width [dbu $top2_fill_width]
set height [dbu $top2_fill_height]
set space [dbu $top2_fill_space]
set top2_fills 0
foreach band $bands {
    lassign $band band_bottom band_top
    set rows [list $band_bottom]
    if {$band_top - $band_bottom >= 2 * $height + $space} { lappend rows [expr {$band_top - $height}] }
    # bands beside the partitions take the spans between them, the others the whole die
    if {$band_top > $partition_bottom && $band_bottom < $partition_top} {
        set spans $free_spans
    } else {
        set spans [list [list [expr {[$die xMin] + $edge}] [expr {[$die xMax] - $edge}]]]
    }
    foreach row_bottom $rows {
        foreach span $spans {
            lassign $span span_left span_right
            for {set x $span_left} {$x + $width <= $span_right} {incr x [expr {$width + $space}]} {
                odb::dbFill_create $block 0 0 $top2 $x $row_bottom [expr {$x + $width}] [expr {$row_bottom + $height}]
                incr top2_fills
            }
        }
    }
}
puts "fill: [llength $bands] TopMetal2 bands, $top2_fills shapes"

# fill area by layer
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set fill_area [dict create]
foreach fill [$block getFills] {
    set box [$fill getRect]
    dict incr fill_area [[$fill getTechLayer] getName] [expr {[$box dx] * [$box dy]}]
}
set fill_figures {}
dict for {layer area} $fill_area {
    lappend fill_figures "fill_${layer}_pct [format %.2f [expr {100.0 * [microns [microns $area]] / $die_area}]]"
}

save_stage 5_3_fill
set drc_report $report_dir/5_3_fill_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
extract_parasitics -for_timing -ext_model_file $kit_dir/rc/rcx_patterns.rules
stage_paths 5_3_fill
stage_summary 5_3_fill [list "drc_violations $drc_count" {*}$fill_figures]
if {$drc_count} { error "fill leaves $drc_count rule violations" }
