# Abstract of a routed level: LEF and the timing view of the session's
# corner, for the top (the slice's) or for hand-off (the top's). Each corner
# gets a session of its own, since a view written with several loaded takes
# the slow clock to output.
source [file join [file dirname [info script]] common.tcl]
if {![info exists abstract_stage]} { set abstract_stage final }
load_stage $abstract_stage
set ::clock_tree_built 1

# The view is written from the constraints without the driving cell on the
# inputs, which would otherwise be counted into every arc of the clock port.
set view_sdc $build_dir/abstract_$corner.sdc
set source [open $sdc_file]
set target [open $view_sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* [string trim $line]]} { puts $target $line }
}
close $source
close $target
set sdc_file $view_sdc
load_timing
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
write_timing_model -library_name ${level}_$corner_role $build_dir/${level}_$corner_role.lib
