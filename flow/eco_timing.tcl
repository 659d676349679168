# Worst paths of a routed slice at the 1.41 GHz constraints, one corner a
# session: setup at SS, hold at FF. Reads sign-off's parasitics where
# ECO_SPEF names them, and extracts its own otherwise.
source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

set checkpoint $::env(ECO_CHECKPOINT)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
# Parasitics come before the constraints, whose port budgets pick their
# reference register on the timed clock tree, as in sign-off.
read_db $checkpoint
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
    set parasitics "sign-off SPEF"
} else {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
    set parasitics "own extraction"
}
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

set side [expr {$corner eq "FF" ? "min" : "max"}]
set prefix $report_dir/${corner}_$side
set summary [open $prefix.txt w]
puts $summary "$checkpoint at $corner, $parasitics"
close $summary
report_worst_slack -$side -digits 1 >> $prefix.txt
report_tns -$side -digits 1 >> $prefix.txt
set summary [open $prefix.txt a]

# failing endpoints by kind of start and end
set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set kinds [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set from [expr {[string first / $start] < 0 ? "port" : "register"}]
    set to [expr {[string first / $end] < 0 ? "port" : "register"}]
    if {[string match *u_ram* $start]} { set from sram }
    if {[string match *u_ram* $end]} { set to sram }
    if {[string match *u_icg* $end]} { set to clock_gate }
    dict lappend kinds "$from to $to" [get_property $path slack]
}
puts $summary "failing endpoints: [llength $paths]"
dict for {kind slacks} $kinds {
    puts $summary [format "  %-28s %6d  worst %.1f ps" $kind [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $summary

report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $prefix.paths
report_checks -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0 \
    -format end -digits 1 > $prefix.ends
puts "wrote $prefix.txt"
