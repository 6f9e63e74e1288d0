# Clock trees of the top, then timing repair at both corners

source flow/mvu_top/backend.tcl
read_abstracts
read_corners
read_db $out_dir/3_4_repair.odb
read_timing

# port buffers
# Every port that switches gets a buffer of its own. The test inputs, held by case analysis,
# are left to the repair below.
buffer_ports

# The resets feed only their synchronizers and the test bypass, and buffer_ports passes
# them over, while later repair removes the slew buffers that stood there. Each gets a
# buffer of its own here, kept from repair, since every port that switches needs one.
foreach port [get_ports -quiet {rst_n ring_rst_n}] {
    set name [get_full_name $port]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    insert_buffer -buffer_cell $port_buffer -load_pins $loads -buffer_name ${name}_input \
        -net_name ${name}_buffered
    set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
}
detailed_placement
estimate_parasitics -placement

# trees
# Each partition's clock pin is a sink whose view carries the partition's own insertion
# delay, and the builder counts it, so the pin is reached that much earlier than the top's
# registers. The ring clock gets its own small tree.
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# partition clock pins
# The builder balances each partition pin against the longest insertion delay of its view,
# so on average the partition's registers are clocked earlier than the top's. We make up
# the difference by hand at the slow corner: a strong buffer drives each pin, and small ones
# ahead of it add delay until the partition registers' mean latency meets the top's.
# Port budgets count from the mean of every register, which flat timing takes over the
# partitions' registers too. Balanced to the middle of the view's insertion delays, whose
# shortest is the banks' early clock, the partitions' registers ran 0.2 ns behind the top's,
# and flat hold at the output ports came out 64 ps below the top's own.
proc partition_lag {name} {
    lassign [top_latency slow] top_low top_mean top_high
    lassign [partition_latency $name slow] arrival low high mean
    expr {$top_mean - $mean}
}

foreach inst [partition_instances] {
    set name [$inst getName]
    set box [[$inst findITerm clk] getBBox]
    set location [list [microns [$box xMin]] [microns [expr {[$box yMax] + [dbu $partition_keepout]}]]]
    set driver [insert_buffer -buffer_cell $partition_clock_driver -load_pins [get_pins $name/clk] \
        -location $location -buffer_name ${name}_clock_driver -net_name ${name}_clock]
    set head [get_pins [get_name $driver]/A]
    set stages 0
    estimate_parasitics -placement
    while {[set lag [partition_lag $name]] > $partition_clock_step / 2.0} {
        if {[incr stages] > $partition_clock_most_stages} { error "$name is still [format %.3f $lag] ns early" }
        insert_buffer -buffer_cell $partition_clock_delay -load_pins $head \
            -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        estimate_parasitics -placement
    }
    puts [format "%s: clock delayed by %d stages, %.3f ns from the top's mean" $name $stages [expr {-$lag}]]
}

# port budgets from the built tree
read_built_timing
estimate_parasitics -placement

# repair
# scan_en is held by case analysis in both modes, and gets its buffer tree only as such a port.
repair_design -case_ports -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
detailed_placement
check_placement -verbose
global_connect

# report
estimate_parasitics -placement
stage_paths 4_1_clock_tree
stage_summary 4_1_clock_tree [clock_balance]

save_stage 4_1_clock_tree
