# Setup at SS: paths to and from ports under the margin. Their few gates
# drive the long wire between the port register and the pin buffer, so
# each takes the size of its own kind and Vt that gains most, tried
# one at a time on the path's own slack. Wider cells move, so the round
# reroutes.
set moves_cells 1
global_route -start_incremental

# masters of the same kind and Vt with a stronger drive: INVx3_ASAP7_75t_SL
# has INVx4_ASAP7_75t_SL, INVx5_ASAP7_75t_SL and so on
proc stronger_masters {master} {
    set pattern {^([A-Z0-9]+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$}
    if {![regexp $pattern $master -> kind drive vt]} { return {} }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp $pattern $name -> other_kind other_drive other_vt]} continue
            if {$other_kind ne $kind || $other_vt ne $vt || $other_drive <= $drive} continue
            set usable 1
            foreach banned $::dont_use_cells {
                if {[string match $banned $name]} { set usable 0 }
            }
            if {$usable} { lappend found $candidate }
        }
    }
    return $found
}

proc path_slack {endpoint} {
    get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack
}

set resized 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set starts_at_port [expr {[string first / [get_full_name $start]] < 0}]
    set ends_at_port [expr {[string first / [get_full_name $end]] < 0}]
    if {!$starts_at_port && !$ends_at_port} continue

    set endpoint [expr {$ends_at_port ? [get_ports [get_full_name $end]] : [get_pins [get_full_name $end]]}]
    set gates {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || $inst in $gates} continue
        lappend gates $inst
    }
    foreach inst $gates {
        set best [$inst getMaster]
        set best_slack [path_slack $endpoint]
        foreach candidate [stronger_masters [$best getName]] {
            set keep [$inst getMaster]
            $inst swapMaster $candidate
            set slack [path_slack $endpoint]
            if {$slack > $best_slack + 0.5} {
                set best $candidate
                set best_slack $slack
            }
            $inst swapMaster $keep
        }
        if {$best ne [$inst getMaster]} {
            puts "port path [get_full_name $end]: [$inst getName] [[$inst getMaster] getName] to [$best getName], [format %.1f $best_slack] ps"
            $inst swapMaster $best
            incr resized
        }
    }
}
puts "port path gates resized: $resized"
