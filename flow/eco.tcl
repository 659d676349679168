# One round of the timing ECO on the routed slice, named by ECO_ROUND

# Each round loads one corner, as sign-off does: SS for setup, FF for hold.
# With both loaded, the port budgets count from another reference register
# (at_mean_arrival ranks them over all corners), which hid failing port
# paths in a first try.
source [file join [file dirname [info script]] common.tcl]
set round $::env(ECO_ROUND)
set stage eco_$round

# Wires are extracted before the constraints are read, so that the port
# budgets pick their reference register on the routed clock tree.
read_db $::env(ECO_START)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The clock tree is frozen: its nets and every cell that drives one stay as
# they are. The registers at its leaves may still change threshold voltage.
set tree_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr tree_cells
        }
    }
}
puts "clock tree: $tree_cells cells held"

# state before the round
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$master getName] [$master getWidth] {*}[$inst getLocation] [$inst getOrient]]
}

# A round that adds cells or changes widths opens an incremental routing
# session itself and sets moves_cells. Threshold swaps keep every pin shape,
# so a round of swaps alone leaves the wires as they are.
source $flow_dir/eco_$round.tcl

if {[info exists moves_cells]} {
    # Cells that were there and kept their width are locked while the placer
    # legalises, so that only new and wider or narrower cells move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 1] != [[$inst getMaster] getWidth]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    global_route -end_incremental
    detailed_route -output_drc $build_dir/${stage}_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
}
filler_placement $eco_fillers
global_connect
check_placement -verbose

# what the round changed, against its start
set counts [dict create added 0 removed 0 resized 0 vt_swapped 0 moved 0]
set changes [open $build_dir/${stage}_changes.txt w]
set after [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    set name [$inst getName]
    dict set after $name 1
    if {![dict exists $before $name]} {
        dict incr counts added
        puts $changes "added $name $master"
        continue
    }
    lassign [dict get $before $name] old_master width x y orient
    if {$old_master ne $master} {
        regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_base
        dict incr counts [expr {$old_base eq $new_base ? "vt_swapped" : "resized"}]
        puts $changes "resized $name $old_master $master"
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict incr counts moved
        puts $changes "moved $name"
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        dict incr counts removed
        puts $changes "removed $name [lindex $state 0]"
    }
}
close $changes
puts "round $round: [join [lmap {kind count} $counts {list $kind $count}] {, }]"
set placed [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized]}]
if {![info exists moves_cells] && $placed > 0} {
    error "round $round added, removed or resized cells without legalising and rerouting them"
}

# The database goes out before extraction, which drops the router's patches.
save_stage $stage
source $flow_dir/report.tcl
write_stage_report $stage -extracted
set file [open $build_dir/${stage}_timing.txt a]
dict for {kind count} $counts { puts $file "$kind $count" }
close $file
