# Clock tree, then setup and hold repair in functional mode at both corners
set flow_corners {SS FF}
source [file join [file dirname [info script]] common.tcl]
load_stage 5_detail_place
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The platform's clock wire estimate is M2-like (51 ohm/um); our trees run on M5 and above.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]

# Port delays now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Clock gates whose enable comes late, where the level names them, take the
# cell that the level gives: pairs of instance pattern and cell.
if {[info exists fast_clock_gates]} {
    foreach {pattern cell} $fast_clock_gates {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster $cell]
            puts "fast clock gate: [$inst getName] $master to $cell"
        }
    }
}

# Gated trees that the level names are rebuilt in one level behind their
# gate: the gate's registers are split by x into even groups, each group's
# buffer stands at its centre, and the gate is moved the given share of the
# way from the groups' centre toward a port pin. The tree builder gives such
# a gate three levels, and its clock then has to come that much earlier.
proc rebuild_gated_tree {gate_name groups buffer_cell port share} {
    set block [ord::get_db_block]
    set gate [$block findInst $gate_name]
    set gated [[$gate findITerm GCLK] getNet]

    # the builder's buffers and the registers below them
    set buffers {}
    set sinks {}
    set nets [list $gated]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
                lappend sinks $iterm
            } else {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    foreach inst $buffers {
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        if {$net ne $gated} { odb::dbNet_destroy $net }
    }

    # groups by x: even counts first, then moved to their nearest centre
    # until they settle, so that a sparse tail of registers gets a group of
    # its own instead of stretching a dense one
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $sinks]
    set count [llength $sinks]
    set xs {}
    foreach iterm $sinks { lappend xs [lindex [[$iterm getInst] getLocation] 0] }
    set starts {}
    for {set k 0} {$k < $groups} {incr k} { lappend starts [expr {$k * $count / $groups}] }
    for {set pass 0} {$pass < 50} {incr pass} {
        set centres {}
        for {set k 0} {$k < $groups} {incr k} {
            set first [lindex $starts $k]
            set last [expr {$k + 1 < $groups ? [lindex $starts [expr {$k + 1}]] - 1 : $count - 1}]
            set sum 0
            foreach x [lrange $xs $first $last] { incr sum $x }
            lappend centres [expr {double($sum) / ($last - $first + 1)}]
        }
        set moved {0}
        for {set k 1} {$k < $groups} {incr k} {
            set split [expr {([lindex $centres [expr {$k - 1}]] + [lindex $centres $k]) / 2.0}]
            set index [lindex $starts [expr {$k - 1}]]
            incr index
            while {$index < $count - ($groups - $k) && [lindex $xs $index] < $split} { incr index }
            lappend moved [expr {max($index, [lindex $moved end] + 1)}]
        }
        if {$moved eq $starts} break
        set starts $moved
    }

    set master [[ord::get_db] findMaster $buffer_cell]
    set centre_x 0
    set centre_y 0
    for {set k 0} {$k < $groups} {incr k} {
        set first [lindex $starts $k]
        set last [expr {$k + 1 < $groups ? [lindex $starts [expr {$k + 1}]] - 1 : $count - 1}]
        set group [lrange $sinks $first $last]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        incr centre_x $x
        incr centre_y $y
        set net [odb::dbNet_create $block ${gate_name}_leaf_$k]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master ${gate_name}_leaf_buffer_$k]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        puts "gated tree: group $k, [llength $group] registers from x [expr {[lindex $xs $first] / 1000.0}] to [expr {[lindex $xs $last] / 1000.0}]"
    }

    # the gate toward the pin
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {int($centre_x / $groups * (1 - $share) + $pin_x * $share)}]
    set y [expr {int($centre_y / $groups * (1 - $share) + $pin_y * $share)}]
    $gate setLocation $x $y
    puts "gated tree: $gate_name, [llength $buffers] buffers replaced by $groups $buffer_cell for $count registers, gate at $x $y"
}

if {[info exists gated_trees]} {
    foreach {gate groups cell port share} $gated_trees {
        rebuild_gated_tree $gate $groups $cell $port $share
    }
    global_connect
    detailed_placement
}

# Clock pins that the level names get one more buffer ahead of them, for
# useful skew; the repairs below then see the later clock.
if {[info exists clock_pin_delays]} {
    foreach {pattern cell} $clock_pin_delays {
        foreach pin [get_pins $pattern] {
            insert_buffer -load_pins $pin -buffer_cell $cell \
                -buffer_name clock_delay -net_name clock_delay
            puts "clock delay: $cell ahead of [get_full_name $pin]"
        }
    }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

source $flow_dir/report.tcl
write_stage_report 6_cts -placement
save_stage 6_cts
