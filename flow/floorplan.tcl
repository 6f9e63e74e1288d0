# Floorplan of the partition

source flow/common.tcl
read_kit
read_verilog $::env(NETLIST)
link_design $design
read_timing
set block [ord::get_db_block]

# outline
# The core is sized from the netlist so that cells and macros fill the target share
# once the clock tree, repair and hold buffers have grown the cells. Flops count
# at the size of the scan flop that replaces them.
set scan_master [[ord::get_db] findMaster $scan_flop]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $plain_flops} { set master $scan_master }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($macro_area + $cell_growth * $cell_area) / $target_utilization}]

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set row_site $found }
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
# The height is rounded down to whole rows, so that the die stays within its outline goal.
set core_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {floor($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# The margins are whole sites and rows, so that the core starts on the rows' grid.
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# bank column
# From the north: the field with its pins north, then two bank pairs whose pin edges
# face a channel. R0 puts a bank's pins south and MX puts them north.
set banks [instances_of $bank_master]
set fields [instances_of $field_master]
if {[llength $banks] != 4 || [llength $fields] != 1} {
    error "floorplan: expected 4 banks and 1 field, found [llength $banks] and [llength $fields]"
}

proc row_below {y} {
    global core_bottom row_height
    expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}
}

# The column's east edge lies on a boundary of the router's gcells, which are 15 tracks
# of Metal2 wide. A gcell that it cut kept only part of its vertical tracks, just where
# the channels' wires turn.
set gcell_width [expr {15 * $track_pitch_x}]
set column_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set column_left [expr {ceil(($core_left + $column_width) / $gcell_width) * $gcell_width - $column_width}]

proc place_in_column {inst top orientation} {
    global column_left
    set height [microns [[$inst getMaster] getHeight]]
    set bottom [row_below [expr {$top - $height}]]
    place_macro -macro_name [$inst getName] -location [list $column_left $bottom] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return $bottom
}

# The column is centred in the core's height, so that the read datapath region east
# of it reaches as far north as south of the banks.
set gaps [list $macro_gap $bank_channel $macro_gap $bank_channel]
set column_height [expr {[microns [[[lindex $fields 0] getMaster] getHeight]] \
    + 4 * [microns [[[lindex $banks 0] getMaster] getHeight]] + [tcl::mathop::+ {*}$gaps]}]
set edge [expr {min($core_top - $field_channel, ($core_top + $core_bottom + $column_height) / 2)}]
set edge [place_in_column [lindex $fields 0] $edge $field_orientation]
foreach bank $banks orientation $bank_orientations gap $gaps {
    set edge [place_in_column $bank [expr {$edge - $gap}] $orientation]
}
if {$edge < $core_bottom} {
    error "floorplan: the bank column needs [expr {$core_bottom - $edge}] um more core height"
}
set column_right [expr {$column_left + $column_width}]

# keep-outs
# Rows stop a halo short of every macro. The channels and the field's pin side take
# only buffers from repair, so that the pins keep their routing room.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
proc soft_blockage {left bottom right top} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
    $blockage setSoft
}
set field_box [[lindex $fields 0] getBBox]
soft_blockage $core_left [microns [$field_box yMax]] [microns [$field_box xMax]] \
    [expr {[microns [$field_box yMax]] + $field_channel}]
foreach {upper lower} $banks {
    soft_blockage $core_left [microns [[$lower getBBox] yMax]] $column_right \
        [microns [[$upper getBBox] yMin]]
}

# lane beside the column
# The write data and addresses reach all four banks, so their wires run between the
# two channels' mouths along the column's east edge, and the read data turns north and
# south there into the datapath. Repeaters that repair put at the first site east of the
# column strung those wires along its edge, and the gcells at its corners overflowed.
# A lane along the column takes no cells at all, so its tracks stay free for them.
odb::dbBlockage_create $block {*}[lmap value [lane_box] { dbu $value }]

# read datapath region
# The bank mux, the stream registers and frame n's window take every bank's read
# data in the cycle after the read, so they are held east of the column, level
# with its channels. Left free, the placer spread them into the open core south
# of the column, up to a millimetre from the upper banks. The luma input, which
# writes the banks, is held there too, since its queues' 870 wires otherwise
# crossed the region's edge, and so is the line schedule, whose head pointer ran
# a loop of wire round the column between the input pins and its entries.
set region [odb::dbRegion_create $block read_datapath]
set group [odb::dbGroup_create $region read_datapath]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $read_datapath_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            break
        }
    }
}
puts "floorplan: [llength [$group getInsts]] cells in the read datapath region"

# members by connection
# Synthesis names only the registers after their modules, so the patterns miss the
# gates between them. The layout tool keeps every cell that is no member out of the
# region, and such a gate was placed at the region's edge, with all its wires across
# it. So the gates behind the macros' outputs, those ahead of their inputs with the
# registers that start them, and every gate behind a member register join as well.
proc gate_cone {terms forward} {
    set found {}
    while {[llength $terms]} {
        set net [[lindex $terms 0] getNet]
        set terms [lrange $terms 1 end]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach term [$net getITerms] {
            if {$forward == [$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $found $inst]} continue
            dict set found $inst 1
            foreach next [$inst getITerms] {
                if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} { lappend terms $next }
            }
        }
    }
    dict keys $found
}

proc signal_terms {insts} {
    set outputs {}
    set inputs {}
    foreach inst $insts {
        foreach term [$inst getITerms] {
            if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$term isOutputSignal]} { lappend outputs $term } else { lappend inputs $term }
        }
    }
    list $outputs $inputs
}

proc join_group {group insts} {
    set joined 0
    foreach inst $insts {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr joined
        }
    }
    return $joined
}

lassign [signal_terms [concat $banks $fields]] macro_outputs macro_inputs
set write_side [gate_cone $macro_inputs 0]
set starts {}
foreach inst $write_side {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
                dict set starts [$other getInst] 1
            }
        }
    }
}
set joined [join_group $group [concat [gate_cone $macro_outputs 1] $write_side [dict keys $starts]]]
puts "floorplan: $joined cells join the region by their connection to the macros"
set registers [lmap inst [$group getInsts] { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]
set joined [join_group $group [gate_cone [lindex [signal_terms $registers] 0] 1]]
puts "floorplan: $joined gates join the region behind its registers"

# The region is centred on the banks, and is as tall as its members need at their
# grown size. Held to the banks' height alone, it was filled to 96% and
# overflowed in global routing while the south of the core stayed empty.
set member_area 0.0
foreach inst [$group getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $plain_flops} { set master $scan_master }
    set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set region_left [expr {$column_right + $macro_halo}]
set region_height [expr {$cell_growth * $member_area / $read_datapath_utilization / ($core_right - $region_left)}]
set banks_middle [expr {([microns [[[lindex $banks 0] getBBox] yMax]] + [microns [[[lindex $banks end] getBBox] yMin]]) / 2}]
set region_bottom [expr {max($core_bottom, [row_below [expr {$banks_middle - $region_height / 2}]])}]
set region_top [expr {min($core_top, $region_bottom + $region_height)}]
set region_bottom [expr {max($core_bottom, [row_below [expr {$region_top - $region_height}]])}]
odb::dbBox_create $region [dbu $region_left] [dbu $region_bottom] [dbu $core_right] [dbu $region_top]
puts [format "floorplan: read datapath region %.0f um2 of cells in %.2f x %.2f um" \
    $member_area [expr {$core_right - $region_left}] [expr {$region_top - $region_bottom}]]

# pins on the north edge
# Inputs take the west half and outputs the east half, with the clock in the centre.
set inputs {}
set outputs {}
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
    if {[$bterm getIoType] eq "OUTPUT"} { lappend outputs $name } else { lappend inputs $name }
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict lappend buses $bus $name }
}
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list $middle $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names $inputs -region top:0-[expr {$middle - $pin_spacing}]
set_io_pin_constraint -pin_names $outputs -region top:[expr {$middle + $pin_spacing}]-$die_width
set groups {}
dict for {bus bits} $buses { lappend groups -group_pins [lsort -dictionary $bits] }
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance $pin_spacing \
    -corner_avoidance $core_margin -exclude left:* -exclude right:* -exclude bottom:* {*}$groups

save_stage 2_1_floorplan
