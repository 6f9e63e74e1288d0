# Metal fill of the routed partition, giving the final database

source flow/corners.tcl
load_corners 5_3_fill {slow fast} 1

# Fill shapes are 0.6 um from each other and from every wire, pin and obstruction,
# against the kit's 0.42 um, and stay 2 um inside the die edge (3 um on TopMetal1),
# so that shapes of the chip beside the block keep their own spacing.
density_fill -rules flow/metal_fill.json

# TopMetal2 in the bands between the top's straps
set block [ord::get_db_block]
set top2 [[ord::get_db_tech] findLayer TopMetal2]
set die_width [microns [[$block getDieArea] dx]]
foreach band [top2_fill_bands] {
    lassign $band band_bottom band_top
    foreach row_bottom [list $band_bottom [expr {$band_top - $top2_fill_height}]] {
        for {set x $top2_fill_edge} {$x + $top2_fill_width <= $die_width - $top2_fill_edge} \
                {set x [expr {$x + $top2_fill_width + $top2_fill_space}]} {
            odb::dbFill_create $block 0 0 $top2 [dbu $x] [dbu $row_bottom] \
                [dbu [expr {$x + $top2_fill_width}]] [dbu [expr {$row_bottom + $top2_fill_height}]]
        }
    }
}

# fill area by layer
set die [[ord::get_db_block] getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set fill_area [dict create]
foreach fill [[ord::get_db_block] getFills] {
    set box [$fill getRect]
    dict incr fill_area [[$fill getTechLayer] getName] [expr {[$box dx] * [$box dy]}]
}
set fill_figures {}
dict for {layer area} $fill_area {
    lappend fill_figures fill_${layer}_pct [format %.2f [expr {100.0 * [microns [microns $area]] / $die_area}]]
}

save_stage final
set drc_report $report_dir/5_4_final_drc.rpt
drt::check_drc -output_file $drc_report
extract_routes final
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $report_dir/5_4_final_timing.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/5_4_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/5_4_final_timing.rpt
write_figures 5_4_final drc [drc_count $drc_report] {*}$fill_figures
