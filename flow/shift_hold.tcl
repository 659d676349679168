# Hold repair of the scan shift paths, which functional mode leaves untimed
set flow_corners {SS FF}
source [file join [file dirname [info script]] common.tcl]
load_stage 6_cts
set ::clock_tree_built 1
set sdc_file $shift_sdc_file
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

source $flow_dir/report.tcl
write_stage_report 7_shift_hold -placement
save_stage 7_shift_hold
