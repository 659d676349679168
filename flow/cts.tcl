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

# Clock pins that the level names get one more buffer ahead of them, for
# useful skew; the repairs below then see the later clock.
if {[info exists clock_pin_delays]} {
    foreach {pin cell} $clock_pin_delays {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
            -buffer_name clock_delay -net_name clock_delay
        puts "clock delay: $cell ahead of $pin"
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
