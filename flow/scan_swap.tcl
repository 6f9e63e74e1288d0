# Scan flop swap, run before the power grid because swapping cells on a built grid crashes

source flow/common.tcl
load_stage 2_1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_master [$db findMaster $scan_flop]
set enable_term [$block findBTerm scan_en]
if {$scan_master eq "NULL" || $enable_term eq "NULL"} {
    error "scan swap: $scan_flop or the port scan_en is missing"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_term connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $plain_flops} continue
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [[$term getMTerm] getName] $net
    }
    if {[dict exists $nets Q_N]} {
        error "scan swap: [$inst getName] uses Q_N, which $scan_flop lacks"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} { $group addInst $flop }
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    incr swapped
}

# Every register left must be a scan flop or a macro.
set others {}
foreach register [all_registers -edge_triggered -cells] {
    set master [[sta::sta_to_db_inst $register] getMaster]
    if {![$master isBlock] && ![string match sg13g2_sdf* [$master getName]]} {
        lappend others [get_full_name $register]
    }
}
if {[llength $others]} {
    error "scan swap: [llength $others] registers are no scan flops, such as [lrange $others 0 4]"
}
puts "scan swap: $swapped flops now $scan_flop"

save_stage 2_2_scan_swap
