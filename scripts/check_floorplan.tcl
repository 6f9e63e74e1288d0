# Floorplan and scan targets of a placed partition (CHECK_DEF) and its settings (CHECK_SETTINGS)

set passed 0
set failed 0
proc verdict {ok what} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass: $what"
    } else {
        incr failed
        puts "FAIL: $what"
    }
}

# targets of the specification
set target_utilization 0.53
set least_utilization 0.40
set least_channel 80.0
set allowed_orientations {R0 MX}
set target_chains 4
set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# settings
# The settings are read in an interpreter of their own, apart from the targets.
interp create settings
settings eval [list source $::env(CHECK_SETTINGS)]
namespace eval flow {}
foreach name [settings eval {info globals}] {
    if {[settings eval [list array exists $name]]} continue
    set flow::$name [settings eval [list set $name]]
}
verdict [expr {abs($flow::target_utilization - $target_utilization) < 1e-6}] \
    "utilization target in the settings is $flow::target_utilization"
set orientations [concat $flow::field_orientation $flow::bank_orientations]
verdict [expr {[llength [lmap o $orientations { if {$o ni $allowed_orientations} { set o } else continue }]] == 0}] \
    "macro orientations in the settings are $orientations"
verdict [expr {$flow::bank_channel >= $least_channel}] "bank channel in the settings is $flow::bank_channel um"
verdict [expr {$flow::macro_halo > 0}] "macro halo in the settings is $flow::macro_halo um"
verdict [expr {$flow::scan_chains == $target_chains}] "scan chains in the settings: $flow::scan_chains"
verdict [expr {$flow::min_signal_layer in $allowed_layers && $flow::max_signal_layer in $allowed_layers}] \
    "signal layers in the settings are $flow::min_signal_layer to $flow::max_signal_layer"
verdict [expr {$flow::pin_layer in $allowed_layers}] "pin layer in the settings is $flow::pin_layer"

# layout
set kit $flow::kit_dir
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach master $flow::macro_masters { read_lef $kit/lef/$master.lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::unit} }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization of cells and macros over the core
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilization [expr {$used / $core_area}]
verdict [expr {$utilization <= $target_utilization && $utilization >= $least_utilization}] \
    [format "placed utilization %.3f within %.2f to %.2f" $utilization $least_utilization $target_utilization]

# macros: count, orientation, placement inside the core
set banks [lmap inst $macros { if {[[$inst getMaster] getName] eq $flow::bank_master} { set inst } else continue }]
set fields [lmap inst $macros { if {[[$inst getMaster] getName] eq $flow::field_master} { set inst } else continue }]
verdict [expr {[llength $banks] == 4 && [llength $fields] == 1}] \
    "[llength $banks] banks and [llength $fields] field"
foreach inst $macros {
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] in $allowed_orientations}] "[$inst getName] is [$inst getOrient]"
    verdict [expr {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"}] "[$inst getName] is fixed"
    verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "[$inst getName] lies in the core"
}

# bank pairs: pin edges face each other across a channel
set column [lsort -real -decreasing -index 0 [lmap inst $banks { list [um [[$inst getBBox] yMin]] $inst }]]
foreach {upper lower} $column {
    set upper [lindex $upper 1]
    set lower [lindex $lower 1]
    set channel [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
    verdict [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" && $channel >= $least_channel}] \
        [format "%s and %s face a channel of %.2f um" [$upper getName] [$lower getName] $channel]
}

# field at the north-west, above the banks
if {[llength $fields] == 1 && [llength $banks] > 0} {
    set field [[lindex $fields 0] getBBox]
    set top_bank [lindex $column 0 1]
    # The column starts within one gcell (15 Metal2 tracks) of the core's west edge.
    set gcell [expr {round(15 * $flow::track_pitch_x * $unit)}]
    verdict [expr {[$field xMin] - [$core xMin] < $gcell && [$field xMin] == [[$top_bank getBBox] xMin]
        && [$field yMin] > [[$top_bank getBBox] yMax]}] \
        "the field is at the north-west of the column"
}

# keep-outs: no row within the halo of a macro
# Rows are judged and not cells, because a globally placed cell may still lie in a
# halo that legalization then clears.
set intruders {}
set halo [expr {round($flow::macro_halo * $unit) - 1}]
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span xMax] > $left && [$span xMin] < $right && [$span yMax] > $bottom && [$span yMin] < $top} {
            lappend intruders [$row getName]
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "no row within $flow::macro_halo um of a macro ([llength $intruders] found)"

# pins: north edge, inputs west, outputs east, clock in the centre, layers
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set layers [lmap shape [[lindex $pins 0] getBoxes] { [$shape getTechLayer] getName }]
    if {[$box yMax] != [$die yMax]} {
        lappend misplaced "$name (not on the north edge)"
    } elseif {$name eq "clk"} {
        if {abs($x - $middle) > 5 * $unit} { lappend misplaced "clk (off centre)" }
    } elseif {[$bterm getIoType] eq "OUTPUT" && $x <= $middle} {
        lappend misplaced "$name (output in the west half)"
    } elseif {[$bterm getIoType] ne "OUTPUT" && $x >= $middle} {
        lappend misplaced "$name (input in the east half)"
    }
    foreach layer $layers {
        if {$layer ni $allowed_layers} { lappend misplaced "$name (on $layer)" }
    }
}
verdict [expr {[llength $misplaced] == 0}] "pins on the north edge by direction: [lrange $misplaced 0 4]"

# scan chains, traced from scan_in through SCD and Q to scan_out
# Repair may put buffers or inverter pairs into a scan connection, so the trace passes them.
proc repeated_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && $next ni $nets} { lappend nets $next }
            }
        }
    }
    return $nets
}

set in_chains 0
set chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL" || [$end getNet] eq "NULL"} {
        verdict 0 "chain $chain has its ports"
        continue
    }
    set net [$port getNet]
    set length 0
    set seen {}
    set closed 0
    while 1 {
        set reached [repeated_nets $net]
        if {[$end getNet] in $reached} {
            set closed 1
            break
        }
        set next {}
        foreach hop $reached {
            foreach term [$hop getITerms] {
                if {[[$term getMTerm] getName] eq "SCD"} { lappend next [$term getInst] }
            }
        }
        if {[llength $next] != 1 || [dict exists $seen [[lindex $next 0] getName]]} break
        set next [lindex $next 0]
        dict set seen [$next getName] 1
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    verdict [expr {$closed && $length > 0}] "chain $chain runs from scan_in to scan_out through $length flops"
    if {$closed && $length > 0} { incr chains }
    incr in_chains $length
}
set flops [llength [lmap inst $cells { if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { set inst } else continue }]]
set plain [llength [lmap inst $cells { if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { set inst } else continue }]]
verdict [expr {$chains == $target_chains && $in_chains == $flops && $plain == 0}] \
    "$chains chains hold $in_chains of $flops scan flops, $plain plain flops left"

# supplies
set open_supplies 0
foreach inst [concat $cells $macros] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr open_supplies }
    }
}
verdict [expr {$open_supplies == 0}] "every supply pin is connected ($open_supplies open)"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
