# Scan flop swap of the top's own registers

source flow/mvu_top/common.tcl
load_stage 2_2_grid
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# top flops
# The partitions' chains are already stitched inside them, so only the top's own flops are swapped.
set flops {}
foreach register [all_registers -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {[[$inst getMaster] isBlock]} continue
    lappend flops $inst
}

# swap
# The scan flop has more pins than the plain one, so each flop is made anew under its own name.
set swapped 0
foreach inst $flops {
    set master [$inst getMaster]
    if {[$master getName] eq $scan_flop} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {![dict exists $scan_flop_pins $pin]} {
            error "$name ([$master getName]) has pin $pin, which the scan flop lacks"
        }
        dict set nets [dict get $scan_flop_pins $pin] $net
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm $scan_enable_pin] connect $scan_enable_net
    incr swapped
}
global_connect
puts "scan swap: $swapped of [llength $flops] top flops now $scan_flop"

save_stage 2_3_scan_swap
