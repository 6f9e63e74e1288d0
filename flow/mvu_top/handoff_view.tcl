# Timing view of the routed top at one corner (VIEW_CORNER)

source flow/mvu_top/backend.tcl
set corner $::env(VIEW_CORNER)
set suffix [dict get [list slow $corner_slow typical $corner_typical fast $corner_fast] $corner]
set handoff_dir $out_dir/handoff
file mkdir $handoff_dir

read_abstracts

# one corner alone, the partition by its own view at that corner
# With several corners loaded, every view gets the slow corner's clock-to-output,
# which hides hold misses at the level above.
define_corners $corner
read_liberty -corner $corner $kit_dir/lib/sg13g2_stdcell_$suffix.lib
read_liberty -corner $corner $views_dir/${partition_master}_$suffix.lib
read_db $out_dir/final.odb

# constraints without the port drivers
# The timing model would count the driving cell into every arc, so the lines that
# set it are left out.
set view_sdc $out_dir/$design.view_$corner.sdc
set source [open constraints/$design.func.sdc]
set view [open $view_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "*set_driving_cell*" $line]} { puts $view $line }
}
close $source
close $view
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# parasitics of the hand-off, so that the view and the SPEF agree
read_spef $handoff_dir/$design.spef

write_timing_model -library_name ${design}_$suffix -cell_name $design $handoff_dir/${design}_$suffix.lib

# figures at this corner
set channel [open $report_dir/7_2_view_$corner.figures w]
puts $channel [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $channel [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
close $channel
