# Filler cells and supply connections

source flow/corners.tcl
load_corners 5_2_route {slow fast} 1

# Fill cells alone: decap cells beside routed wires can break the Metal1 spacing rule.
filler_placement $fill_cells

# windows for Activ fill
set block [ord::get_db_block]
set core [$block getCoreArea]
set window_width [dbu $activ_window_width]
set window_height [expr {$activ_window_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set logic_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { lappend logic_boxes [$inst getBBox] }
}
set empty_windows {}
for {set x [$core xMin]} {$x + $window_width <= [$core xMax]} {incr x $window_width} {
    for {set y [$core yMin]} {$y + $window_height <= [$core yMax]} {incr y $window_height} {
        lappend empty_windows [list $x $y]
    }
}
set window_index [dict create]
foreach window $empty_windows { dict set window_index $window 1 }
foreach box $logic_boxes {
    set column_first [expr {([$box xMin] - [$core xMin]) / $window_width}]
    set column_last [expr {([$box xMax] - 1 - [$core xMin]) / $window_width}]
    set row_first [expr {([$box yMin] - [$core yMin]) / $window_height}]
    set row_last [expr {([$box yMax] - 1 - [$core yMin]) / $window_height}]
    for {set column $column_first} {$column <= $column_last} {incr column} {
        for {set row $row_first} {$row <= $row_last} {incr row} {
            dict unset window_index [list [expr {[$core xMin] + $column * $window_width}] \
                [expr {[$core yMin] + $row * $window_height}]]
        }
    }
}
set empty_windows [dict keys $window_index]
set step [expr {max(1.0, double([llength $empty_windows]) / $activ_window_count)}]
set chosen {}
for {set position 0.0} {int($position) < [llength $empty_windows] && [llength $chosen] < $activ_window_count} \
        {set position [expr {$position + $step}]} {
    lappend chosen [lindex $empty_windows [expr {int($position)}]]
}
set removed 0
foreach window $chosen {
    lassign $window x y
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x && [$box xMax] <= $x + $window_width && [$box yMin] >= $y && [$box yMax] <= $y + $window_height} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "Activ fill windows: [llength $chosen] of [llength $empty_windows] empty, $removed filler cells removed"
global_connect
check_placement

save_stage 5_3_fill
set drc_report $report_dir/5_3_fill_drc.rpt
drt::check_drc -output_file $drc_report
extract_routes 5_3_fill
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $report_dir/5_3_fill_timing.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/5_3_fill_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/5_3_fill_timing.rpt
write_figures 5_3_fill drc [drc_count $drc_report] activ_windows [llength $chosen]
