# Timing view of the routed partition at one corner (VIEW_CORNER)

source flow/corners.tcl
set corner $::env(VIEW_CORNER)
set suffix [dict get $corner_suffix $corner]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# one corner alone
# With several corners loaded, every view gets the slow corner's clock-to-output,
# which hides hold misses at the top.
set ::clock_tree_built 1
read_corners [list $corner]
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
read_sdc $view_sdc
set_propagated_clock [all_clocks]
kit_wire_values
extract_routes view_$corner

write_timing_model -library_name ${design}_$suffix -cell_name $design $handoff_dir/${design}_$suffix.lib

# figures at this corner, as a view of the top would see them
set registers [register_clock_arrival $corner]
set banks [pin_clock_arrival [bank_clock_pins] $corner]
set channel [open $report_dir/6_view_$corner.figures w]
puts $channel [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $channel [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $channel [format "register_clock_arrival_ns %.3f" $registers]
puts $channel [format "bank_clock_arrival_ns %.3f" $banks]
puts $channel [format "bank_clock_offset_ns %.3f" [expr {$registers - $banks}]]
close $channel

# The view's insertion delays run from the banks' early clock to the latest register,
# so the registers' mean latency goes with it for the level above to balance against.
set channel [open $handoff_dir/${design}_$suffix.clock w]
puts $channel [format "register_clock_arrival_ns %.3f" $registers]
close $channel
