# Flat timing of the top with its partitions, one mode at one corner a session

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat timing needs $name" }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} { error "flat timing misses $path" }
    return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc [need_file [setting FLAT_SDC]]
set report_dir [setting FLAT_OUT]
set kit_dir [setting FLAT_KIT]
set top_netlist [need_file [setting FLAT_TOP_NETLIST]]
set top_spef [need_file [setting FLAT_TOP_SPEF]]
set partition_netlist [need_file [setting FLAT_PARTITION_NETLIST]]
set partition_spef [need_file [setting FLAT_PARTITION_SPEF]]
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
file mkdir $report_dir

# libraries and netlists
# The partition comes from its netlist, not from its abstract, so every path across its edge
# is timed cell by cell. The hierarchy is kept, since each partition's parasitics are read
# under its instance.
read_lef [need_file $kit_dir/lef/sg13g2_tech.lef]
read_lef [need_file $kit_dir/lef/sg13g2_stdcell.lef]
read_liberty [need_file $kit_dir/lib/sg13g2_stdcell_$corner_name.lib]
foreach macro $macros {
    read_lef [need_file $kit_dir/lef/$macro.lef]
    read_liberty [need_file $kit_dir/lib/${macro}_$corner_name.lib]
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier mvu_top

# parasitics, the top's and each partition's
# The top's file names the partition pins that its nets end on, which are no leaf pins in the
# linked hierarchy, so the reader warns at each of them and the partition's file goes on from there.
read_spef $top_spef
set partitions {}
# Linking gives each copy a module of its own (mvu_stripe_u_stripe1 and so on).
foreach cell [get_cells -filter is_hierarchical *] {
    if {[string match mvu_stripe* [get_property $cell ref_name]]} { lappend partitions [get_full_name $cell] }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} { error "expected four partitions, found [llength $partitions]" }
foreach partition $partitions {
    read_spef -path $partition $partition_spef
}

# Every driver with loads must have its parasitics, or its paths would be timed on pin loads
# alone. Outputs left open (spare SRAM bits, dangling buffers) have no net to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
    error "unreadable parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    set channel [open $report_dir/${mode}_${corner}.unannotated w]
    puts $channel [join $unannotated "\n"]
    close $channel
    error "[llength $unannotated] drivers with loads have no parasitics, see $report_dir/${mode}_${corner}.unannotated"
}

# constraints
# The port budgets of the SDC count from the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# report
set prefix $report_dir/${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $prefix.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $prefix.paths.rpt
foreach partition $partitions {
    set channel [open $prefix.paths.rpt a]
    puts $channel "\nacross $partition"
    close $channel
    report_checks -path_delay max -through [get_pins $partition/*] -fields {slew cap} -digits 3 >> $prefix.paths.rpt
    report_checks -path_delay min -through [get_pins $partition/*] -fields {slew cap} -digits 3 >> $prefix.paths.rpt
}

# the ten worst endpoints of each kind, for comparing releases
report_checks -path_delay max -endpoint_path_count 1 -group_path_count 10 -sort_by_slack -format end -digits 3 \
    > $prefix.endpoints.rpt
report_checks -path_delay min -endpoint_path_count 1 -group_path_count 10 -sort_by_slack -format end -digits 3 \
    >> $prefix.endpoints.rpt

set lines {}
set failed 0
foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    lappend lines [format "%s %s %s wns_ns %.3f tns_ns %.3f" $mode $corner $kind $worst $total]
    if {$worst < 0} { set failed 1 }
}
set channel [open $prefix.summary w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failed} { error "flat timing fails in $mode at $corner" }
