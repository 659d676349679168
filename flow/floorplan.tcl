# Floorplan: outline, rows, macros, keep-outs and pins
source [file join [file dirname [info script]] common.tcl]
load_stage synth
load_timing

# Outline of the level, from its own rule
source $flow_dir/${level}_outline.tcl
puts [format "outline %s: die %.2f x %.2f um (%.2f:1)" $level [lindex $die_area 2] [lindex $die_area 3] \
    [expr {[lindex $die_area 2] / [lindex $die_area 3]}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros by query, in the level's own arrangement
source $flow_dir/${level}_macros.tcl

# Rows are cut around the macros' halos, then taps within the kit's 30 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins, group by group, on the stretch of edge that the settings give
set pin_edges {}
set anchors [pin_anchors]
foreach group $pin_groups {
    lassign $group edge anchor from to patterns
    set base [dict get $anchors $anchor]
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge [expr {$base + $from}] [expr {$base + $to}]]
    lappend pin_edges $edge
}
set pin_args {}
foreach edge {top bottom left right} {
    if {$edge ni $pin_edges} { lappend pin_args -exclude $edge:* }
}
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -min_distance 2 -min_distance_in_tracks {*}$pin_args

# Starting utilization: standard cells over the core less the macros and their halos
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set width [expr {[$master getWidth] / 1000.0 + 2 * $macro_halo}]
        set height [expr {[$master getHeight] / 1000.0 + 2 * $macro_halo}]
        set macro_area [expr {$macro_area + $width * $height}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $core_free}]
puts [format "floorplan %s: cells %.0f um2, core less macros and halos %.0f um2, utilization %.1f%%" \
    $level $cell_area $core_free $utilization]
set report [open $build_dir/floorplan_utilization.txt w]
puts $report [format "die_um %.2f %.2f\ncell_area_um2 %.1f\ncore_free_um2 %.1f\nutilization_pct %.2f" \
    [lindex $die_area 2] [lindex $die_area 3] $cell_area $core_free $utilization]
close $report

save_stage 1_floorplan
