# Registers' mean clock arrival on the final partition under its timing view's SDC, a
# corner a session (CLOCK_CORNER), from the same extracted parasitics as the clock figures.
# The view's SDC leaves out the ports' driving cells, so this is the arrival from an
# ideal edge at the clock pin, the figure that the partition's view gives the top. The
# clock figures, under the functional SDC, count the clock port's driving cell too; the
# two differ by that driver alone.

source flow/corners.tcl
set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
read_corners [list $corner]
read_db $out_dir/final.odb
set view_sdc $out_dir/$design.view_$corner.sdc
if {![file exists $view_sdc]} { error "view latency: no view SDC at $view_sdc" }
read_sdc $view_sdc
set_propagated_clock [all_clocks]
kit_wire_values
read_spef $out_dir/final.spef

set channel [open $report_dir/7_view_latency_$corner.figures w]
puts $channel [format "view_register_clock_arrival_ns %.3f (registers' mean, view SDC, final.spef)" \
    [register_clock_arrival $corner]]
close $channel
