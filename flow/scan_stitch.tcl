# Scan chains stitched by location after global placement

source flow/common.tcl
load_stage 3_1_global_place
set block [ord::get_db_block]

# The flops are ordered in a serpentine over bands of the die, west to east and back,
# and cut into equal chains, each from scan_in[k] to scan_out[k].
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set band [expr {int([microns $y] / $scan_row_band)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
if {[llength $flops] < $scan_chains} {
    error "scan stitch: [llength $flops] scan flops for $scan_chains chains"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set term [$inst findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. Their port is moved to the chain's last flop,
# and a tie cell left without loads goes.
proc free_output_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old eq "NULL"} return
    $bterm disconnect
    set loads 0
    set ties {}
    foreach term [$old getITerms] {
        if {[$term isOutputSignal]} {
            if {[string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} { lappend ties [$term getInst] }
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old
    }
}

# A chain must not end on a synchronizer's first stage, so such a flop moves to its start.
proc chain_order {members} {
    global scan_not_last
    set last [lindex $members end]
    foreach pattern $scan_not_last {
        if {[string match $pattern [lindex $last 2]]} {
            return [linsert [lrange $members 0 end-1] 0 $last]
        }
    }
    return $members
}

set count [llength $flops]
set report [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [chain_order [lrange $flops $first $last]]
    set previous [port_net "scan_in\[$chain\]"]
    foreach member $members {
        set inst [lindex $member 3]
        set term [$inst findITerm SCD]
        if {[$term getNet] ne "NULL"} { $term disconnect }
        $term connect $previous
        set previous [output_net $inst]
        puts $report "$chain [$inst getName]"
    }
    free_output_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "scan stitch: chain $chain has [llength $members] flops"
}
close $report

save_stage 3_2_scan_stitch
