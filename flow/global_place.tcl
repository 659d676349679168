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
# Where the level asks for it, the net between each port and its buffer is
# left as it is from here on, so that no later repair takes the buffer out.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set kept 0
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set master [[[lindex [$net getITerms] 0] getInst] getMaster]
        if {![string match BUF* [$master getName]]} continue
        set_dont_touch [get_nets [$net getName]]
        incr kept
    }
    puts "port buffers kept: $kept"
}
repair_design

save_stage 4_global_place
