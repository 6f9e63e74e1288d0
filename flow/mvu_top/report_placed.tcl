# Placed timing of the top at the slow corner

source flow/mvu_top/common.tcl
load_stage 3_4_repair
set block [ord::get_db_block]

# sign-off conditions
# The report sets the derate and setup uncertainty of sign-off itself, so that its figures hold whatever the mode's SDC carries.
set_timing_derate -early [expr {1.0 - $report_derate}]
set_timing_derate -late [expr {1.0 + $report_derate}]
set_clock_uncertainty -setup $report_setup_uncertainty [all_clocks]
estimate_parasitics -placement

# paths
set timing_report $report_dir/3_placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing_report
set partition_cells [get_cells [lmap inst [partition_instances] { $inst getName }]]
report_checks -path_delay max -through [get_pins -of_objects $partition_cells] \
    -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# band
set partition_top 0
foreach inst [partition_instances] {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set band_bottom [expr {$partition_top + [dbu $partition_keepout]}]
set band_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_bottom} continue
    set band_area [expr {$band_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
set cell_count 0
set channel_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
    if {[[$inst getBBox] yMin] < $band_bottom} { lappend channel_cells [$inst getName] }
}
set die [$block getDieArea]

# summary
with_output_to_variable worst { report_worst_slack -max -digits 3 }
with_output_to_variable tns { report_tns -digits 3 }
set lines [list \
    "die_um [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]]" \
    "band_area_um2 [format %.0f $band_area]" \
    "cells $cell_count" \
    "cell_area_um2 [format %.0f $cell_area]" \
    "band_utilization_pct [format %.1f [expr {100.0 * $cell_area / $band_area}]]" \
    "cells_below_band [llength $channel_cells] $channel_cells" \
    "worst_slack_ns [lindex $worst end]" \
    "tns_ns [lindex $tns end]"]
set summary [open $report_dir/3_placed_summary.rpt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
