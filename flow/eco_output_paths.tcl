# Setup at SS: output ports under eco_output_path_margin in this timer, which
# reads an output's budget from its reference pin more strictly than
# sign-off's timer does (tools/README.rst, section Flat timing). They get two
# fixes:
#  - each gate between the launching register and the port takes the size
#    of its own threshold voltage that gives the port the most slack, from
#    the port back (the SLVT share stays as it is);
#  - a launching register that stands more than eco_far_register_um from
#    the driver of its clock leaf, on the side away from the port, moves next
#    to that driver with the gate it drives: the data wire and the leaf's
#    clock wire both get shorter.
# Wider cells and moved cells are legalised and rerouted by the round.
set moves_cells 1
global_route -start_incremental
set block [ord::get_db_block]

proc port_slack {port} {
    get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack
}

# Masters of the same function and threshold voltage: INVx1 gives INVx2,
# INVx3 and so on, BUFx2 gives BUFx4f, BUFx12f and so on. Cells that the flow
# does not use are left out.
proc same_function_masters {master} {
    global dont_use_cells
    if {![regexp {^([A-Z0-9]+?)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> function vt]} { return {} }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_${vt}\$" $name]} continue
            set skip 0
            foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set skip 1 } }
            if {!$skip} { lappend found $candidate }
        }
    }
    return $found
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set far_dbu [expr {round($eco_far_register_um * [$block getDbUnitsPerMicron])}]
set resized 0
set moves {}
set paths [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $eco_output_path_margin]
puts "output ports under $eco_output_path_margin ps: [llength $paths]"
foreach path $paths {
    set port [get_ports [get_full_name [get_property $path endpoint]]]
    set start_slack [port_slack $port]
    set gates {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || $inst in $gates} continue
        set gates [linsert $gates 0 $inst]
    }

    # sizes, from the port back
    foreach inst $gates {
        set original [$inst getMaster]
        set best $original
        set best_slack [port_slack $port]
        foreach candidate [same_function_masters $original] {
            if {$candidate eq $original} continue
            $inst swapMaster $candidate
            set slack [port_slack $port]
            $inst swapMaster $original
            if {$slack > $best_slack + 0.5} {
                set best $candidate
                set best_slack $slack
            }
        }
        if {$best ne $original} {
            $inst swapMaster $best
            incr resized
        }
    }

    # a launching register far from its clock leaf, on the side away from the port
    set register [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    set leaf ""
    foreach iterm [$register getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set leaf [$other getInst] }
        }
    }
    set bterm [$block findBTerm [get_full_name $port]]
    set port_at [list [lindex [$bterm getFirstPinLocation] 1] [lindex [$bterm getFirstPinLocation] 2]]
    if {$leaf ne "" && [llength $gates] > 0 && ![$register isDoNotTouch]} {
        set leaf_at [inst_center $leaf]
        set register_at [inst_center $register]
        if {[distance $register_at $leaf_at] > $far_dbu && [distance $leaf_at $port_at] < [distance $register_at $port_at]} {
            lappend moves $register [lindex $gates end] $leaf_at
        }
    }
    puts [format "  %-18s %6.1f ps after sizes (%6.1f before)" [get_full_name $port] [port_slack $port] $start_slack]
}
puts "output path gates resized: $resized"

# Moves: every other cell stands still while the placer finds the moved
# cells the free sites nearest to their clock leaf's driver.
if {[llength $moves]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach {register gate leaf_at} $moves {
        lassign $leaf_at x y
        foreach inst [list $register $gate] {
            $inst setPlacementStatus PLACED
            $inst setLocation $x $y
            puts "  moved [$inst getName] next to its clock leaf ($x $y)"
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}
puts "output path cells moved: [expr {[llength $moves] / 3 * 2}]"
