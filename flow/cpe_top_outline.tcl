# Top outline: two slice columns and the spine across, two slice rows, the
# channel and the SRAM row up
set slice_db [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice_db getWidth] / 1000.0}]
set slice_height [expr {[$slice_db getHeight] / 1000.0}]
set history_height [expr {[[[ord::get_db] findMaster $history_master] getHeight] / 1000.0}]

if {$outline eq "auto"} {
    set die_width [expr {2 * $slice_width + $spine_width + 2 * $slice_margin}]
    set die_height [expr {2 * $slice_height + $slice_channel + $row_gap + $history_height + 2 * $slice_margin}]
    set die_width [expr {ceil($die_width / 0.054 - 1e-6) * 0.054}]
    set die_height [expr {ceil($die_height / 0.27 - 1e-6) * 0.27}]
} else {
    lassign $outline die_width die_height
}
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

