# Hand-off parasitics and constraints of a routed level
source [file join [file dirname [info script]] common.tcl]
load_stage final
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$level.spef
write_sdc -digits 3 $build_dir/$level.sdc
