# Setup at SS: paths to output ports under a margin of their own, wider than
# the round margin. From the port back, each gate takes LVT where that meets the
# margin and SLVT otherwise. Same footprints, so no cell moves.

proc output_slack {port} {
    get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack
}

set swapped 0
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $eco_output_margin] {
    set port [get_ports [get_full_name [get_property $path endpoint]]]
    set gates {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || $inst in $gates} continue
        set gates [linsert $gates 0 $inst]
    }

    foreach inst $gates {
        set best_slack [output_slack $port]
        if {$best_slack >= $eco_output_margin} break
        set original [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$original getName] -> cell vt]} continue
        set best $original
        foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
            set candidate [[ord::get_db] findMaster ${cell}_ASAP7_75t_$faster]
            if {$candidate eq "NULL"} continue
            $inst swapMaster $candidate
            set slack [output_slack $port]
            $inst swapMaster $original
            if {$slack > $best_slack + 0.5} {
                set best $candidate
                set best_slack $slack
            }
            if {$best_slack >= $eco_output_margin} break
        }
        if {$best ne $original} {
            $inst swapMaster $best
            incr swapped
        }
    }
}
puts "output path gates to a faster threshold: $swapped"
