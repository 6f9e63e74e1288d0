# Top floorplan: partitions in a row, logic band along the north edge, pins by edge

source flow/mvu_top/common.tcl
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $partition_lef
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# outline from the partition abstract
# Partitions start on the cells' grid so that their pins and rails line up with the top's tracks and rows.
set partitions [partition_instances]
set partition_count [llength $partitions]
set partition_master_db [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master_db getWidth]]
set partition_height [microns [$partition_master_db getHeight]]
foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite $site]] ne "NULL"} { set site_db $found }
}
set site_width [microns [$site_db getWidth]]
set row_height [microns [$site_db getHeight]]

set core_left [snap $die_margin $site_width]
set core_bottom [snap $die_margin $row_height]
set partition_pitch [snap [expr {$partition_width + $partition_channel}] $site_width]
set core_right [snap [expr {$core_left + ($partition_count - 1) * $partition_pitch + $partition_width}] $site_width]
set rows_beside [expr {int(ceil(($partition_height + $partition_keepout) / $row_height - 1e-9))}]
set band_bottom [expr {$core_bottom + $rows_beside * $row_height}]
set core_top [expr {$band_bottom + $band_rows * $row_height}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks
# The kit's Metal1 to Metal5 pitches miss the cells' grid, so those tracks follow the cells instead.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
read_timing

# partitions west to east
set index 0
foreach inst $partitions {
    set x [expr {$core_left + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}
cut_rows

# placement blockages
# The strip above the partitions stays clear for the drops to their north-edge pins. The channels
# are soft blockages: placement leaves them empty, and timing repair may still put a repeater there.
set partition_top [expr {$core_bottom + $partition_height}]
create_blockage -region [list $core_left $partition_top $core_right $band_bottom]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set channel_left [microns [[$west getBBox] xMax]]
    set channel_right [microns [[$east getBBox] xMin]]
    create_blockage -soft -region [list $channel_left $core_bottom $channel_right $band_bottom]
}

# pin groups
# Partition scan ports sit straight above the partition pins that they feed, and the top's own
# chains start and end along the band. Ring, clock, reset and test ports gather at the middle.
set middle [expr {$die_right / 2.0}]
set chain_ends {}
foreach {chain clock stretch} $top_scan_chains {
    switch $stretch {
        west { set ends [list $core_left $middle] }
        east { set ends [list $middle $core_right] }
        middle { set ends [list $middle $middle] }
        default { error "chain $chain has an unknown stretch $stretch" }
    }
    dict set chain_ends "scan_in\[$chain\]" [lindex $ends 0]
    dict set chain_ends "scan_out\[$chain\]" [lindex $ends 1]
}

set west_pins {}
set east_pins {}
set middle_pins {}
set scan_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk"} continue
    if {[string match s_luma_* $name] || [string match s_bvec_* $name]} {
        lappend west_pins $name
    } elseif {[string match m_vout_* $name]} {
        lappend east_pins $name
    } elseif {[dict exists $chain_ends $name]} {
        dict lappend scan_pins [dict get $chain_ends $name] $name
    } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
        set partition_pin {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set partition_pin [$iterm getBBox] }
        }
        if {$partition_pin eq ""} { error "$name reaches no partition pin" }
        dict lappend scan_pins [microns [expr {([$partition_pin xMin] + [$partition_pin xMax]) / 2}]] $name
    } else {
        lappend middle_pins $name
    }
}

set band_edge "[format %.2f $band_bottom]-[format %.2f $core_top]"
set_io_pin_constraint -pin_names $west_pins -region left:$band_edge
set_io_pin_constraint -pin_names $east_pins -region right:$band_edge
set half_span [expr {$ring_pin_span / 2.0}]
set_io_pin_constraint -pin_names $middle_pins \
    -region top:[format %.2f [expr {$middle - $half_span}]]-[format %.2f [expr {$middle + $half_span}]]
set half_span [expr {$scan_pin_span / 2.0}]
dict for {x names} $scan_pins {
    set low [expr {max($core_left, $x - $half_span)}]
    set high [expr {min($core_right, $x + $half_span)}]
    set_io_pin_constraint -pin_names $names -region top:[format %.2f $low]-[format %.2f $high]
}

# pins
# The clock enters at the middle of the north edge, so its tree reaches both ends of the band alike.
place_pin -pin_name clk -layer $north_pin_layer -location [list $middle $die_top] -force_to_die_boundary
place_pins -hor_layers $side_pin_layer -ver_layers $north_pin_layer -min_distance $pin_spacing

save_stage 2_1_floorplan
