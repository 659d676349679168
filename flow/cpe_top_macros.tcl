# Top macros: the four slices, then the SRAM row
lassign $core_area core_x0 core_y0 core_x1 core_y1
lassign $die_area die_x0 die_y0 die_x1 die_y1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slices in antenna order: NW R0, NE MY, SW MX, SE R180
set slices [insts_of $slice_master]
if {[llength $slices] != 4} { error "expected 4 $slice_master, found [llength $slices]" }
set west_x $slice_margin
set east_x [expr {$die_x1 - $slice_margin - $slice_width}]
set south_y $slice_margin
set north_y [expr {$south_y + $slice_height + $slice_channel}]
foreach slice $slices quadrant $slice_quadrants {
    lassign $quadrant row column orientation
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name $slice -location [list $x $y] -orientation $orientation
}
set spine_center [expr {($west_x + $slice_width + $east_x) / 2.0}]

# SRAM row. History SRAM g is the g-th from the west; in each pair the even
# one is mirrored so that both face the shared channel. The AR bay stands
# between the second pair and the tap SRAM's channel.
set history [insts_of $history_master]
set taps [insts_of $tap_master]
if {[llength $history] != 8 || [llength $taps] != 1} { error "expected 8 $history_master and 1 $tap_master" }
set history_db [[ord::get_db] findMaster $history_master]
set history_width [expr {[$history_db getWidth] / double($dbu)}]
set history_height [expr {[$history_db getHeight] / double($dbu)}]
set tap_db [[ord::get_db] findMaster $tap_master]
set tap_width [expr {[$tap_db getWidth] / double($dbu)}]
set pair_width [expr {2 * $history_width + $history_channel}]
set row_width [expr {4 * $pair_width + $ar_bay_width + $tap_channel + $tap_width}]
set row_y [snap_down [expr {$core_y1 - $history_height}] $macro_pitch]
set x [snap_down [expr {$spine_center - $row_width / 2.0}] $macro_pitch]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    if {$pair == 2} {
        set x [expr {$x + $ar_bay_width}]
        lappend channels [list $x $row_y [expr {$x + $tap_channel}] $core_y1]
        set x [expr {$x + $tap_channel}]
        place_macro -macro_name [lindex $taps 0] -location [list $x $row_y] -orientation R0
        set x [expr {$x + $tap_width}]
    }
    place_macro -macro_name [lindex $history [expr {2 * $pair}]] -location [list $x $row_y] -orientation MY
    set channel_x0 [expr {$x + $history_width}]
    set x [expr {$channel_x0 + $history_channel}]
    lappend channels [list $channel_x0 $row_y $x $core_y1]
    place_macro -macro_name [lindex $history [expr {2 * $pair + 1}]] -location [list $x $row_y] -orientation R0
    set x [expr {$x + $history_width}]
}

# Margins beside the slices
# Outside the channel and the spine they stay free in global placement, like
# the SRAMs' pin channels. Pin registers that it put there were moved up the
# east margin to the far corner of a slice in legalization. The blockages are
# soft because the rows' end cells lie under them.
set east_edge [expr {$east_x + $slice_width}]
set west_edge [expr {$west_x + $slice_width}]
set channel_y0 [expr {$south_y + $slice_height}]
set slice_top [expr {$north_y + $slice_height}]
set margins [list \
    [list $core_x0 $south_y $west_x $channel_y0] [list $core_x0 $north_y $west_x $slice_top] \
    [list $east_edge $south_y $core_x1 $channel_y0] [list $east_edge $north_y $core_x1 $slice_top] \
    [list $core_x0 $core_y0 $west_edge $south_y] [list $east_x $core_y0 $core_x1 $south_y]]
foreach area [concat $channels $margins] {
    lassign $area x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
