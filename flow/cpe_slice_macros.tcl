# Slice macros: the basis row along the north edge and the working-store stacks
lassign $core_area core_x0 core_y0 core_x1 core_y1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Basis store. SRAM l serves lane l and stands l-th from the west. The pins
# sit on each macro's west side in R0, so the even one of a pair is mirrored
# (MY) to face its odd neighbour across a shared channel, and pairs stand
# back to back. What the channels leave of the core width goes between pairs.
set basis [insts_of $basis_master]
if {[llength $basis] != 8} { error "expected 8 $basis_master, found [llength $basis]" }
set basis_master_db [[ord::get_db] findMaster $basis_master]
set basis_width [expr {[$basis_master_db getWidth] / double($dbu)}]
set basis_height [expr {[$basis_master_db getHeight] / double($dbu)}]
set pair_gap [expr {($core_x1 - $core_x0 - 8 * $basis_width - 4 * $basis_channel) / 3.0}]
if {$pair_gap < 0} { error "basis row does not fit: gap $pair_gap um" }
set basis_y [snap_down [expr {$core_y1 - $basis_height}] $macro_pitch]
set x $core_x0
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    place_macro -macro_name [lindex $basis [expr {2 * $pair}]] -location [list $x $basis_y] -orientation MY
    set channel_x0 [expr {$x + $basis_width}]
    set x [expr {$channel_x0 + $basis_channel}]
    lappend channels [list $channel_x0 $basis_y $x $core_y1]
    place_macro -macro_name [lindex $basis [expr {2 * $pair + 1}]] -location [list $x $basis_y] -orientation R0
    set x [expr {$x + $basis_width + $pair_gap}]
}

# Working store. Two stacks of two face each other across a channel, west of
# the band on the east edge that the pins and port registers take, and
# centred in the height that the basis row leaves.
set work [insts_of $work_master]
if {[llength $work] != 4} { error "expected 4 $work_master, found [llength $work]" }
set work_master_db [[ord::get_db] findMaster $work_master]
set work_width [expr {[$work_master_db getWidth] / double($dbu)}]
set work_height [expr {[$work_master_db getHeight] / double($dbu)}]
set east_x [expr {$core_x1 - $pin_band - $work_width}]
set west_x [expr {$east_x - $work_channel - $work_width}]
# The stacked pair keeps a gap, because the upper macro's lowest pin sits at
# its corner and abutted its wire broke M4 spacing to the lower macro.
set upper_y [snap_down [expr {$work_height + $work_stack_gap}] $macro_pitch]
set stack_y [snap_down [expr {$core_y0 + ($basis_y - $macro_halo - $core_y0 - $upper_y - $work_height) / 2.0}] $macro_pitch]
place_macro -macro_name [lindex $work 0] -location [list $west_x $stack_y] -orientation MY
place_macro -macro_name [lindex $work 1] -location [list $west_x [expr {$stack_y + $upper_y}]] -orientation MY
place_macro -macro_name [lindex $work 2] -location [list $east_x $stack_y] -orientation R0
place_macro -macro_name [lindex $work 3] -location [list $east_x [expr {$stack_y + $upper_y}]] -orientation R0
lappend channels [list [expr {$west_x + $work_width}] $stack_y $east_x [expr {$stack_y + $upper_y + $work_height}]]

# Pin channels stay free of logic in global placement, so that the macro pins
# can escape; legalization and buffering may still use them.
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
