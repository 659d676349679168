# Slice outline from the synthesized cell area
set block [ord::get_db_block]
set cell_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    if {[$master isBlock]} {
        set keepout_area [expr {$keepout_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

if {$outline eq "auto"} {
    set core_needed [expr {$cell_area / ($target_utilization / 100.0) + $keepout_area}]
    set basis_db [[ord::get_db] findMaster $basis_master]
    set row_width [expr {8 * [$basis_db getWidth] / 1000.0 + 4 * $basis_channel}]
    set core_height [expr {sqrt($core_needed / $aspect_ratio)}]
    set core_width [expr {max($aspect_ratio * $core_height, $row_width)}]
    set core_height [expr {$core_needed / $core_width}]
    # whole sites, and an even number of rows
    set core_width [expr {ceil($core_width / 0.054 - 1e-6) * 0.054}]
    set core_height [expr {ceil($core_height / 0.54 - 1e-6) * 0.54}]
} else {
    lassign $outline die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
}
set die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
