# Stage report: slack at each loaded corner, clock tree figures, area and threshold voltage mix
proc write_stage_report {stage parasitics} {
    global build_dir flow_corners
    if {$parasitics eq "-extracted"} {
        extract_parasitics -for_timing
    } else {
        estimate_parasitics $parasitics
    }
    set report $build_dir/${stage}_timing.txt
    report_worst_slack -max -digits 1 > $report
    report_tns -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -min -digits 1 >> $report
    foreach lib_corner $flow_corners {
        set corner_args [expr {[llength $flow_corners] > 1 ? [list -corner $lib_corner] : {}}]
        set file [open $report a]
        puts $file "corner $lib_corner"
        close $file
        report_checks -path_delay min_max {*}$corner_args -format slack_only -digits 1 >> $report
    }
    report_clock_skew -digits 1 >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set counts [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        switch -glob -- [[$inst getMaster] getName] {
            TAPCELL* - FILLER* - DECAP* { }
            *_ASAP7_75t_SL { dict incr counts SLVT }
            *_ASAP7_75t_L { dict incr counts LVT }
            *_ASAP7_75t_R { dict incr counts RVT }
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set file [open $report a]
    dict for {vt count} $counts { puts $file "$vt $count" }
    puts $file "cells $cells"
    puts $file [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / $cells}]]
    close $file

    foreach lib_corner $flow_corners {
        set corner_args [expr {[llength $flow_corners] > 1 ? [list -corner $lib_corner] : {}}]
        report_checks -path_delay max {*}$corner_args -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > $build_dir/${stage}_paths_${lib_corner}_max.txt
        report_checks -path_delay min {*}$corner_args -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > $build_dir/${stage}_paths_${lib_corner}_min.txt
    }
}
