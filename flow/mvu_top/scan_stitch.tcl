# Scan chain stitching of the top's flops by their place after global placement

source flow/mvu_top/common.tcl
load_stage 3_1_global_place
set block [ord::get_db_block]

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Columns of the band are walked west to east, alternately up and down, so each hop is short.
proc serpentine {flops} {
    global scan_column_width
    set width [dbu $scan_column_width]
    set west [tcl::mathfunc::min {*}[lmap inst $flops { centre_x $inst }]]
    set keyed {}
    foreach inst $flops {
        set column [expr {([centre_x $inst] - $west) / $width}]
        set height [expr {$column % 2 ? -[centre_y $inst] : [centre_y $inst]}]
        lappend keyed [list $column $height $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs of the top's chains are tied low in the netlist, and the tie and its buffers go.
proc remove_dead_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                remove_dead_drivers $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# flops by clock
set chains_of_clock {}
foreach {chain clock stretch} $top_scan_chains {
    dict lappend chains_of_clock $clock $chain
}
set chain_flops {}
dict for {clock chains} $chains_of_clock {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm $scan_data_pin] eq "NULL"} { error "[$inst getName] is no scan flop" }
        lappend flops [list [centre_x $inst] $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
    set share [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
    set start 0
    foreach chain $chains {
        dict set chain_flops $chain [lrange $flops $start [expr {$start + $share - 1}]]
        incr start $share
    }
}

# stitch
set listing [open $report_dir/3_2_scan_chains.txt w]
foreach {chain clock stretch} $top_scan_chains {
    set flops [serpentine [dict get $chain_flops $chain]]
    if {[llength $flops] == 0} { error "chain $chain on $clock has no flops" }

    # A chain that ended on a synchronizer's first stage would show the asynchronous input at a scan port.
    set last [expr {[llength $flops] - 1}]
    if {[string match $sync_first_stage_pattern [[lindex $flops $last] getName]]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            if {![string match $sync_first_stage_pattern [[lindex $flops $other] getName]]} break
        }
        if {$other < 0} { error "chain $chain holds only synchronizer first stages" }
        set moved [lindex $flops $last]
        lset flops $last [lindex $flops $other]
        lset flops $other $moved
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm $scan_data_pin] connect $net
        set net [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $net
    remove_dead_drivers $old_net

    set index 0
    set hops 0
    foreach inst $flops {
        puts $listing "$chain $clock $index [$inst getName]"
        if {$index > 0} {
            set previous [lindex $flops $index-1]
            incr hops [expr {abs([centre_x $inst] - [centre_x $previous]) + abs([centre_y $inst] - [centre_y $previous])}]
        }
        incr index
    }
    puts "scan chain $chain on $clock: [llength $flops] flops, [format %.0f [microns $hops]] um between them,\
        from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $listing

save_stage 3_2_scan_stitch
