# Abstract of the placed slice for the top: LEF and the timing view of the
# session's corner. Each corner gets a session of its own, since a view
# written with several loaded takes the slow clock to output.
source [file join [file dirname [info script]] common.tcl]
load_stage 5_detail_place
load_timing
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
write_timing_model -library_name ${level}_$corner_role $build_dir/${level}_$corner_role.lib
