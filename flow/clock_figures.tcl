# Clock insertion delay, skew and the banks' lead on the final partition, a corner a session
# (CLOCK_CORNER), from the final layout's extracted parasitics.

source flow/corners.tcl
set corner $::env(CLOCK_CORNER)
load_corners final [list $corner] 1
read_spef $out_dir/final.spef

proc arrivals {pins corner} {
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} { error "clock figures: no clock arrives at [get_full_name $pin]" }
        lappend values $arrival
    }
    if {![llength $values]} { error "clock figures: no pins to measure" }
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [llength $values]
}

# registers, then the banks' early branch
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match RM_* [get_property [$pin instance] ref_name]]} { lappend registers $pin }
}
lassign [arrivals $registers $corner] low mean high count
lassign [arrivals [bank_clock_pins] $corner] bank_low bank_mean bank_high bank_count

set channel [open $report_dir/7_clock_$corner.figures w]
puts $channel [format "insertion_delay_ns %.3f %.3f %.3f (least, mean, most of %d registers)" $low $mean $high $count]
puts $channel [format "skew_ns %.3f" [expr {$high - $low}]]
puts $channel [format "bank_clock_ns %.3f %.3f (least, most of %d banks)" $bank_low $bank_high $bank_count]
puts $channel [format "bank_lead_ns %.3f (registers' mean less the banks' mean)" [expr {$mean - $bank_mean}]]
close $channel
puts "clock figures $corner: insertion [format %.3f $mean], skew [format %.3f [expr {$high - $low}]], bank lead [format %.3f [expr {$mean - $bank_mean}]]"
