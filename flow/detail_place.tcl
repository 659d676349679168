# Detailed placement, setup repair on placement wires, and the placed report
source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Slack at the slow corner with ideal clocks, derates and uncertainty
estimate_parasitics -placement
set report $build_dir/5_detail_place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $build_dir/5_detail_place_paths.txt

# cells by threshold voltage, against the 28% cap on SLVT
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    switch -glob -- [[$inst getMaster] getName] {
        TAPCELL* { }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set file [open $report a]
dict for {vt count} $counts { puts $file "$vt $count" }
puts $file [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / $cells}]]
close $file

save_stage 5_detail_place
