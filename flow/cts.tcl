# Clock tree of the partition, with the early branch to the banks

source flow/corners.tcl
load_corners 3_4_repair {slow} 0
set block [ord::get_db_block]

# placement region off
# The read datapath region only holds its members for placement. The layout tool keeps
# every other cell out of a region, so the tree's buffers would land at its edges,
# up to 900 um from their registers.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# cells stranded in the channels
set banks [instances_of $bank_master]
set column_right [[[lindex $banks 0] getBBox] xMax]
set mouth_x [expr {$column_right + [dbu [expr {$macro_halo + $mouth_offset}]]}]
set moved [clear_channels]
puts "clock tree: $moved cells moved from the channels east of the column"
detailed_placement

# banks off the tree
# The tree builder balances every sink it sees, so the bank clock pins leave the clock
# net before it runs and get their own branch afterwards.
foreach bank $banks {
    [$bank findITerm A_CLK] disconnect
}

# register tree
# The ideal latencies of the flow constraints would hide the tree from the timer.
unset_clock_latency [get_clocks clk]
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == $bank_master" *] -filter "lib_pin_name == A_CLK"]
clock_tree_synthesis -sink_clustering_size $tree_cluster_size
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival [register_clock_arrival]
puts [format "clock tree: registers' mean arrival %.3f ns" $register_arrival]

# early branch
# From the net behind the tree's root buffer: a driver there, a splitter at the
# column's east edge midway between the channels, and one buffer in each channel
# beside its two bank clock pins.
set clock_port [$block findBTerm clk]
set root_buffer ""
foreach term [[$clock_port getNet] getITerms] {
    if {[$term isInputSignal]} { set root_buffer [$term getInst] }
}
if {$root_buffer eq ""} { error "clock tree: no root buffer on the clock port" }
set root_net [[$root_buffer findITerm X] getNet]

proc branch_cell {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $input } elseif {[$term isOutputSignal]} { $term connect $output }
    }
    return $inst
}

proc branch_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set channels {}
foreach {upper lower} $banks {
    set pin_box [[$upper findITerm A_CLK] getBBox]
    dict set channels [list $upper $lower] [list [$pin_box xCenter] \
        [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]]
}
set channel_ys [lmap {pair place} $channels { lindex $place 1 }]
set split_y [expr {([tcl::mathfunc::min {*}$channel_ys] + [tcl::mathfunc::max {*}$channel_ys]) / 2}]
lassign [$root_buffer getLocation] root_x root_y

set branch_net [branch_net bank_clk_branch]
set split_net [branch_net bank_clk_split]
branch_cell $bank_clock_buffer bank_clk_driver $root_x $root_y $root_net $branch_net
set splitter [branch_cell $bank_clock_buffer bank_clk_splitter $mouth_x $split_y $branch_net $split_net]
set index 0
dict for {pair place} $channels {
    set channel_net [branch_net bank_clk_channel_$index]
    branch_cell $bank_clock_channel_buffer bank_clk_channel_buffer_$index {*}$place $split_net $channel_net
    foreach bank $pair { [$bank findITerm A_CLK] connect $channel_net }
    incr index
}
detailed_placement

# branch delay
# Each round tries one more delay stage of every listed cell ahead of the splitter and
# keeps the one that brings the banks' lead nearest the offset, on a tie the one that
# leaves the longer lead. Rounds end once the lead is within the tolerance or no stage
# brings it nearer.
proc bank_offset {} {
    estimate_parasitics -placement
    expr {[register_clock_arrival] - [pin_clock_arrival [bank_clock_pins]]}
}

proc try_stage {master index feed} {
    global mouth_x split_y splitter
    set stage_net [branch_net bank_clk_delay_$index]
    set input [$splitter findITerm A]
    $input disconnect
    $input connect $stage_net
    set stage [branch_cell $master bank_clk_delay_stage_$index $mouth_x $split_y $feed $stage_net]
    detailed_placement
    return [list $stage $stage_net]
}

proc take_back {stage stage_net feed} {
    global splitter
    set input [$splitter findITerm A]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
}

set offset [bank_offset]
puts [format "clock tree: banks lead by %.3f ns without delay stages" $offset]
set feed $branch_net
set stages 0
while {abs($offset - $bank_clock_offset) > $bank_clock_tolerance} {
    set best ""
    set best_lead $offset
    set best_error [expr {abs($offset - $bank_clock_offset)}]
    foreach master $bank_clock_delay_cells {
        lassign [try_stage $master $stages $feed] stage stage_net
        set lead [bank_offset]
        set error [expr {abs($lead - $bank_clock_offset)}]
        puts [format "clock tree: a stage of %s leaves %.3f ns from the offset" $master $error]
        take_back $stage $stage_net $feed
        if {$error < $best_error - 0.001 || ($best ne "" && abs($error - $best_error) <= 0.001 && $lead > $best_lead)} {
            set best_lead $lead
            set best $master
            set best_error $error
        }
    }
    if {$best eq ""} break
    lassign [try_stage $best $stages $feed] stage feed
    incr stages
    set offset [bank_offset]
}
puts [format "clock tree: banks lead the registers by %.3f ns with %d delay stages" $offset $stages]

# Repair must leave the branch as it is.
foreach inst [$block getInsts] {
    if {[string match bank_clk_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match bank_clk_* [$net getName]]} { $net setDoNotTouch 1 }
}

# scan enable tree
# Placement buffered scan_en by fanout, with buffers and inverters. The tree's size
# and its widest net go into the figures.
set widest 0
set buffers 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        incr loads
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            incr buffers
            lappend pending [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "clock tree: scan_en tree of $buffers buffers, widest net $widest loads"

check_placement
save_stage 4_1_cts

# figures behind the tree
# The constraints are read again as the later stages read them, with the port budgets
# counted from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $report_dir/4_1_cts_skew.rpt
write_figures 4_1_cts bank_clock_offset_ns [format %.3f $offset] bank_clock_delay_stages $stages \
    register_clock_arrival_ns [format %.3f [register_clock_arrival]] \
    bank_clock_arrival_ns [format %.3f [pin_clock_arrival [bank_clock_pins]]] \
    channel_cells_moved $moved scan_enable_buffers $buffers scan_enable_widest_net $widest
