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
# SLVT cell of the size that the tree gave them, for its shorter setup time.
if {[info exists fast_clock_gates]} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match $fast_clock_gates [$inst getName]] || ![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast]} continue
        $inst swapMaster [[ord::get_db] findMaster $fast]
        puts "fast clock gate: [$inst getName] $master to $fast"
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
