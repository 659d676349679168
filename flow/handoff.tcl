# Hand-off parasitics and constraints of a routed level. The functional
# session (the default) extracts and writes the SPEF and the functional
# constraints; HANDOFF_MODE=shift writes the shift-mode constraints.
source [file join [file dirname [info script]] common.tcl]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
load_stage final
set ::clock_tree_built 1
if {$mode eq "shift"} {
    set sdc_file $shift_sdc_file
} elseif {$mode ne "func"} {
    error "HANDOFF_MODE must be func or shift, not $mode"
}

# The port budgets' reference register is chosen from the clock arrivals
# when the constraints are read, so the wires are extracted first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
load_timing
set_propagated_clock [all_clocks]

if {$mode eq "func"} {
    write_spef $build_dir/handoff.spef
}
write_sdc -digits 3 $build_dir/handoff_$mode.sdc
