# Detailed routing and repair on extracted wires
set flow_corners {SS FF}
source [file join [file dirname [info script]] common.tcl]
load_stage 8_global_route
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

detailed_route -output_drc $build_dir/9_detail_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
# scan_en's tree is repaired with its constant lifted, as after global routing.
with_scan_en_free {
    repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

# The database goes out before extraction, which drops the router's patches.
save_stage 9_detail_route
source $flow_dir/report.tcl
write_stage_report 9_detail_route -extracted
