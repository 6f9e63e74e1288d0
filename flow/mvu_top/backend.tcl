# Set-up shared by the top's stages from the clock tree on

source flow/mvu_top/common.tcl
# TOP_TRIAL names a file of changed settings for a trial run.
if {[from_env TOP_TRIAL ""] ne ""} { source $::env(TOP_TRIAL) }
set partition_fast_lib $views_dir/${partition_master}_$corner_fast.lib
set shift_sdc_file [from_env TOP_SHIFT_SDC constraints/$design.shift.sdc]

# Setup is judged at the slow corner and hold at both, so every stage from the tree on
# loads the slow and the fast libraries, the partition's views included.
proc read_corners {} {
    global kit_dir corner_slow corner_fast partition_lib partition_fast_lib
    define_corners slow fast
    read_liberty -corner slow $kit_dir/lib/sg13g2_stdcell_$corner_slow.lib
    read_liberty -corner slow $partition_lib
    read_liberty -corner fast $kit_dir/lib/sg13g2_stdcell_$corner_fast.lib
    read_liberty -corner fast $partition_fast_lib
}

proc read_abstracts {} {
    global kit_dir partition_lef
    read_lef $kit_dir/lef/sg13g2_tech.lef
    read_lef $kit_dir/lef/sg13g2_stdcell.lef
    read_lef $partition_lef
}

# The port budgets of the SDC follow the built tree once ::clock_tree_built is set.
proc read_built_timing {} {
    global sdc_file kit_dir layout_dont_use min_signal_layer max_signal_layer
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    source $kit_dir/rc/setRC.tcl
    set_dont_use $layout_dont_use
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

proc load_built_stage {name} {
    global out_dir
    read_abstracts
    read_corners
    read_db $out_dir/$name.odb
    read_built_timing
}

# arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] in corner $corner"
    }
    expr {($early + $late) / 2.0}
}

# insertion delay of a partition view's clock pin, read from its table at the pin's slew
proc insertion_delay {liberty_file kind slew} {
    set channel [open $liberty_file]
    set text [read $channel]
    close $channel
    set clock_pin [string first {pin("clk")} $text]
    set arc [string first "timing_type : ${kind}_clock_tree_path;" $text $clock_pin]
    if {$clock_pin < 0 || $arc < 0} { error "$liberty_file gives no $kind insertion delay at clk" }
    if {![regexp -start $arc {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"} $text -> template values]} {
        error "$liberty_file: unreadable $kind insertion delay at clk"
    }
    set values [split $values ,]
    if {$template eq "scalar"} { return [lindex $values 0] }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template]
    if {![regexp $pattern $text -> index]} { error "$liberty_file: no template $template" }
    set index [split $index ,]
    set last [expr {[llength $index] - 1}]
    for {set at 1} {$at < $last && [lindex $index $at] < $slew} {incr at} {}
    set x0 [lindex $index $at-1]
    set x1 [lindex $index $at]
    set y0 [lindex $values $at-1]
    set y1 [lindex $values $at]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# late rise slew at a pin in one corner
proc pin_slew {pin corner} {
    with_output_to_variable text { report_slews -scene $corner $pin }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} { error "no slew at [get_full_name $pin] in corner $corner" }
    return $slew
}

# clock pins of the top's own registers on the core clock
proc top_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend pins $pin
    }
    return $pins
}

# least, mean and most latency of the core clock at the top's registers in one corner
proc top_latency {corner {pins {}}} {
    if {![llength $pins]} { set pins [top_clock_pins] }
    set arrivals [lmap pin $pins { clock_arrival $pin clk $corner }]
    list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]
}

# arrival at a partition's clock pin, and at its registers as the pin's arrival plus the
# view's shortest and longest insertion delay and the registers' mean latency, in one corner
# The shortest insertion delay is the banks' early clock, so the registers' mean lies well
# above the middle of the two, and comes from the partition's own figures.
proc partition_latency {name corner} {
    global partition_lib partition_fast_lib views_dir partition_master corner_slow corner_fast
    set liberty [dict get [list slow $partition_lib fast $partition_fast_lib] $corner]
    set figures $views_dir/${partition_master}_[dict get [list slow $corner_slow fast $corner_fast] $corner].clock
    set channel [open $figures]
    set text [read $channel]
    close $channel
    if {![regexp {register_clock_arrival_ns ([-0-9.]+)} $text -> registers]} {
        error "no register latency in $figures"
    }
    set pin [get_pins $name/clk]
    set arrival [clock_arrival $pin clk $corner]
    set slew [pin_slew $pin $corner]
    list $arrival [expr {$arrival + [insertion_delay $liberty min $slew]}] \
        [expr {$arrival + [insertion_delay $liberty max $slew]}] [expr {$arrival + $registers}]
}

# latency of the core clock at the top's registers and at the partitions' registers
proc clock_balance {} {
    set lines {}
    set pins [top_clock_pins]
    foreach corner {slow fast} {
        lassign [top_latency $corner $pins] top_low top_mean top_high
        lappend lines [format "clock_top_registers_%s_ns %.3f %.3f %.3f (least, mean, most of %d)" \
            $corner $top_low $top_mean $top_high [llength $pins]]
        set all_low $top_low
        set all_high $top_high
        foreach inst [partition_instances] {
            set name [$inst getName]
            lassign [partition_latency $name $corner] arrival low high mean
            lappend lines [format "clock_partition_%s_%s_ns %.3f pin, %.3f to %.3f registers (mean %+.3f from the top's)" \
                $corner $name $arrival $low $high [expr {$mean - $top_mean}]]
            set all_low [expr {min($all_low, $low)}]
            set all_high [expr {max($all_high, $high)}]
        }
        lappend lines [format "clock_skew_%s_ns %.3f top registers, %.3f with the partitions' registers" \
            $corner [expr {$top_high - $top_low}] [expr {$all_high - $all_low}]]
    }
    return $lines
}

# figures of a stage for the table of runs
proc stage_summary {name {more {}}} {
    global report_dir
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -scene $corner]]
        lappend lines [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
        lappend lines [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -scene $corner]]
        lappend lines [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
    }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set cell_count 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        incr cell_count
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lappend lines [format "die_um %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
    lappend lines [format "die_area_mm2 %.3f" [expr {[microns [$die dx]] * [microns [$die dy]] / 1e6}]]
    lappend lines "cells $cell_count"
    lappend lines [format "cell_area_um2 %.0f" $cell_area]
    lappend lines {*}$more
    set channel [open $report_dir/${name}_summary.rpt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

proc stage_paths {name} {
    global report_dir
    set report $report_dir/${name}_timing.rpt
    set fields {slew cap fanout}
    report_checks -path_delay max -group_path_count 5 -fields $fields -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -fields $fields -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# metal fill of the routed top, giving the fill area by layer
proc add_fill {} {
    global kit_dir partition_fill_keepout partition_top_fill_keepout top2_fill_clearance top2_fill_edge \
        top2_fill_width top2_fill_height top2_fill_space
    # Metal1 to TopMetal1
    # The partitions' abstracts obstruct these layers, so the fill goes into the band, the
    # channels and the margins. It keeps the partition's rules: 0.6 um from every shape, 2 um
    # inside the die edge (3 um on TopMetal1).
    density_fill -rules flow/metal_fill.json

    # Each partition is filled to its own edge less 2 um (3 um on the top metals), so the
    # top keeps its fill as far outside the partition's outline.
    set block [ord::get_db_block]
    set keepouts {}
    foreach inst [partition_instances] {
        lappend keepouts [$inst getBBox]
    }
    set removed 0
    foreach fill [$block getFills] {
        set box [$fill getRect]
        set layer [[$fill getTechLayer] getName]
        set margin [dbu [expr {[string match TopMetal* $layer] ? $partition_top_fill_keepout : $partition_fill_keepout}]]
        foreach keepout $keepouts {
            if {[$box xMax] > [$keepout xMin] - $margin && [$box xMin] < [$keepout xMax] + $margin &&
                    [$box yMax] > [$keepout yMin] - $margin && [$box yMin] < [$keepout yMax] + $margin} {
                odb::dbFill_destroy $fill
                incr removed
                break
            }
        }
    }
    puts "fill: $removed shapes removed beside the partitions"

    # TopMetal2 between the straps
    # Rows of fill lie in the bands between the grid's TopMetal2 straps, clear of the
    # straps, of the partitions and of the die edge.
    set top2 [[ord::get_db_tech] findLayer TopMetal2]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $top2} {
                    lappend straps [list [$wire yMin] [$wire yMax]]
                }
            }
        }
    }
    set straps [lsort -unique -integer -index 0 $straps]
    set die [$block getDieArea]
    set clearance [dbu $top2_fill_clearance]
    set edge [dbu $top2_fill_edge]
    set bands {}
    set below [expr {[$die yMin] + $edge - $clearance}]
    foreach strap [concat $straps [list [list [expr {[$die yMax] - $edge + $clearance}] 0]]] {
        lassign $strap strap_bottom strap_top
        set band_bottom [expr {$below + $clearance}]
        set band_top [expr {$strap_bottom - $clearance}]
        if {$band_top - $band_bottom >= [dbu $top2_fill_height]} { lappend bands [list $band_bottom $band_top] }
        set below [expr {max($below, $strap_top)}]
    }
    set free_spans {}
    set left [expr {[$die xMin] + $edge}]
    foreach keepout [lsort -integer -index 0 [lmap box $keepouts { list [$box xMin] [$box xMax] }]] {
        lassign $keepout keepout_left keepout_right
        lappend free_spans [list $left [expr {$keepout_left - [dbu $partition_top_fill_keepout]}]]
        set left [expr {$keepout_right + [dbu $partition_top_fill_keepout]}]
    }
    lappend free_spans [list $left [expr {[$die xMax] - $edge}]]
    set partition_bottom [expr {[tcl::mathfunc::min {*}[lmap box $keepouts { $box yMin }]] - [dbu $partition_top_fill_keepout]}]
    set partition_top [expr {[tcl::mathfunc::max {*}[lmap box $keepouts { $box yMax }]] + [dbu $partition_top_fill_keepout]}]
    set width [dbu $top2_fill_width]
    set height [dbu $top2_fill_height]
    set space [dbu $top2_fill_space]
    set top2_fills 0
    foreach band $bands {
        lassign $band band_bottom band_top
        set rows [list $band_bottom]
        if {$band_top - $band_bottom >= 2 * $height + $space} { lappend rows [expr {$band_top - $height}] }
        # bands beside the partitions take the spans between them, the others the whole die
        if {$band_top > $partition_bottom && $band_bottom < $partition_top} {
            set spans $free_spans
        } else {
            set spans [list [list [expr {[$die xMin] + $edge}] [expr {[$die xMax] - $edge}]]]
        }
        foreach row_bottom $rows {
            foreach span $spans {
                lassign $span span_left span_right
                for {set x $span_left} {$x + $width <= $span_right} {incr x [expr {$width + $space}]} {
                    odb::dbFill_create $block 0 0 $top2 $x $row_bottom [expr {$x + $width}] [expr {$row_bottom + $height}]
                    incr top2_fills
                }
            }
        }
    }
    puts "fill: [llength $bands] TopMetal2 bands, $top2_fills shapes"

    # fill area by layer
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    set fill_area [dict create]
    foreach fill [$block getFills] {
        set box [$fill getRect]
        dict incr fill_area [[$fill getTechLayer] getName] [expr {[$box dx] * [$box dy]}]
    }
    set fill_figures {}
    dict for {layer area} $fill_area {
        lappend fill_figures "fill_${layer}_pct [format %.2f [expr {100.0 * [microns [microns $area]] / $die_area}]]"
    }
    return $fill_figures
}
