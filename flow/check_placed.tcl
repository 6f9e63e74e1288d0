# Checks of the stitched partition: constraints, macros and supplies

source flow/common.tcl
read_kit

# The stage reads the DEF that sign-off reads. CHECK_DEF names another one for the checks' tests.
set placed_def $out_dir/3_2_scan_stitch.def
if {[info exists ::env(CHECK_DEF)]} { set placed_def $::env(CHECK_DEF) }
read_def $placed_def
set block [ord::get_db_block]

set passed 0
set failed 0
set lines {}
proc verdict {ok check what} {
    global passed failed lines
    if {$ok} {
        incr passed
        set line "pass: $check: $what"
    } else {
        incr failed
        set line "FAIL: $check: $what"
    }
    puts $line
    lappend lines $line
}

# constraints that match nothing
# Every object that the constraints name must be found, so the file must read
# without a warning or an error.
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(SDC)} sdc_message]
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $sdc_log]
if {$sdc_error} {
    incr warnings
    puts "constraints stopped: $sdc_message"
}
verdict [expr {$warnings == 0}] constraints "$::env(SDC) reads with $warnings warnings or errors"

# unconstrained endpoints
utl::redirectStringBegin
set constrained [check_setup -verbose -unconstrained_endpoints]
set endpoint_log [string trim [utl::redirectStringEnd]]
if {$endpoint_log ne ""} { puts $endpoint_log }
verdict [expr {$constrained == 1 && $endpoint_log eq ""}] endpoints "every endpoint is constrained"

# macros
# A macro must be fixed, unturned, on the manufacturing grid, inside the core,
# clear of the other macros, and have no row beneath it.
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid 1
if {[$tech hasManufacturingGrid]} { set grid [$tech getManufacturingGrid] }
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
verdict [expr {[llength $macros] > 0}] macros "[llength $macros] in the design"

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "turned [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "off the manufacturing grid at [microns $x] [microns $y]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [$other getBBox]]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps $box [$row getBBox]]} { incr rows }
    }
    if {$rows} { lappend faults "$rows rows beneath it" }
    if {[llength $faults] == 0} { lappend faults legal }
    verdict [expr {$faults eq "legal"}] macros "$name [join $faults {, }]"
}

# supplies
# Every supply pin must be on a supply net of its kind, and each net's grid must hold
# together. The cells are not on rows yet, so the grid is checked without them.
set open {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    verdict 0 supplies "[llength $open] supply pins are off their nets, such as [join [lrange $open 0 4]]"
} else {
    verdict 1 supplies "every supply pin is on a supply net"
}

foreach net {VDD VSS} {
    set port [$block findBTerm $net]
    verdict [expr {$port ne "NULL" && [$port getNet] ne "NULL" && [[$port getNet] getName] eq $net}] \
        supplies "port $net is on net $net"
    set error_file $report_dir/3_2_grid_$net.rpt
    file delete $error_file
    set grid_failed [catch {check_power_grid -floorplanning -net $net -error_file $error_file} grid_message]
    if {$grid_failed || [file exists $error_file]} {
        verdict 0 supplies "grid of $net is broken ($grid_message), see $error_file"
    } else {
        verdict 1 supplies "grid of $net holds together"
    }
}

set report [open $report_dir/3_2_placed_check.rpt w]
puts $report [join $lines "\n"]
puts $report "$passed passed, $failed failed"
close $report
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
