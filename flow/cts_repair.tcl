# Timing repair behind the clock tree, at the slow and fast corners together

source flow/corners.tcl
load_corners 4_1_cts {slow fast} 1
estimate_parasitics -placement
puts [format "repair: before, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

set_max_transition $repair_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "repair: [clear_channels] cells moved from the channels east of the column"
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_2_cts_repair
set bank_group [get_cells -filter "ref_name == $bank_master" *]
group_path -name bank_read -from $bank_group
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $report_dir/4_2_cts_repair_timing.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/4_2_cts_repair_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/4_2_cts_repair_timing.rpt
write_figures 4_2_cts_repair \
    bank_read_slack_ns [format %.3f [get_property [lindex [find_timing_paths -path_delay max -from $bank_group] 0] slack]]
