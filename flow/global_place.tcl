# Global placement, scan stitching and electrical repair
source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan_swap
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# Every port that switches gets its own buffer.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design

save_stage 4_global_place
