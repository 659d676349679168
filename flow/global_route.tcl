# Global routing, repair on routed wire estimates, and the congestion report
set flow_corners {SS FF}
source [file join [file dirname [info script]] common.tcl]
load_stage 7_shift_hold
set ::clock_tree_built 1
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# What overflow is left goes on to detailed routing and stays in the
# congestion report, so that a run shows how far it gets.
global_route -allow_congestion -congestion_report_file $build_dir/8_global_route_congestion.rpt
estimate_parasitics -global_routing

# scan_en's tree gets its slew and load repaired with its constant lifted.
with_scan_en_free { repair_design }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $build_dir/8_global_route_congestion.rpt

source $flow_dir/report.tcl
write_stage_report 8_global_route -global_routing
save_stage 8_global_route
