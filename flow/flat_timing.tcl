# Flat timing of the top with the four slices' netlists linked in, one corner and one mode a session
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set report_file $::env(FLAT_REPORT)
set propagated [expr {![info exists ::env(FLAT_IDEAL_CLOCKS)] || !$::env(FLAT_IDEAL_CLOCKS)}]
# The constraints that sign-off timed the top with, as it wrote them back,
# unless FLAT_SDC names the committed ones (for stages before sign-off).
# FLAT_PERIOD is the clock period that the revision's committed constraints
# set for the mode, against which the period read is checked.
set mode_sdc $::env(FLAT_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [info script]]
set_thread_count 3

set misses 0
proc verdict {name ok text} {
    global misses
    puts [format "%-4s %-14s %s" [expr {$ok ? "ok" : "MISS"}] $name $text]
    if {!$ok} { incr misses }
}

puts "flat timing of cpe_top, $mode mode, $corner"
set missing {}
foreach file [list $top_netlist $slice_netlist $mode_sdc] {
    if {![file exists $file]} { lappend missing $file }
}
verdict inputs [expr {[llength $missing] == 0}] "netlists and constraints, missing: [expr {[llength $missing] ? $missing : "none"}]"
if {[llength $missing]} { exit 1 }

# SRAMs of both levels, from their settings
set build_dir [file dirname $top_netlist]
source $flow_dir/cpe_slice.tcl
set srams $sram_masters
source $flow_dir/cpe_top.tcl
lappend srams {*}$sram_masters

# views of the corner, read as the stages read them, without the slice's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
    read_lef $platform/lef/$macro.lef
}
set lib_dir $platform/lib/NLDM
# The kit's clock gates carry a condition on their clock arc under which this
# timer passes no edge where the test enable (scan_en, in shift mode) or the
# enable is held at 1, and leaves the gated registers untimed. Sign-off times
# them from its own copies of the sequential views, in its run's liberty
# folder; FLAT_LIBERTY names that folder, and then every copy must be there.
proc sequential_view {file} {
    if {![info exists ::env(FLAT_LIBERTY)] || $::env(FLAT_LIBERTY) eq ""} { return $file }
    set copy $::env(FLAT_LIBERTY)$file
    if {![file exists $copy]} {
        verdict liberty 0 "sequential view [file tail $file] from nowhere: $copy is missing"
        exit 1
    }
    verdict liberty 1 "sequential view [file tail $file] from $::env(FLAT_LIBERTY)"
    return $copy
}
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty [sequential_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro $srams {
    read_liberty $lib_dir/$macro.lib
}

read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier cpe_top

set slices {}
foreach index {0 1 2 3} {
    set cell [get_cells -quiet u_slice$index]
    if {[llength $cell] == 1 && [string match cpe_slice* [get_property $cell ref_name]] && [get_property $cell is_hierarchical]} {
        lappend slices u_slice$index
    }
}
verdict slices [expr {[llength $slices] == 4}] "cpe_slice netlist linked as: $slices"
if {[llength $slices] == 0} { exit 1 }

# Port budgets count from the register nearest the mean clock arrival of the
# top's own registers, as sign-off takes it; with the slices' registers linked
# in, the committed constraints would pick an earlier one. Sign-off writes its
# constraints back in ns, with loads in fF.
if {[string match *effective.sdc $mode_sdc]} {
    set_cmd_units -time ns -capacitance fF
    read_sdc $mode_sdc
    set_cmd_units -time ps -capacitance fF
} else {
    set ::clock_tree_built $propagated
    read_sdc $mode_sdc
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}
# The period that the revision's committed constraints set for this mode
set core_period [get_property [get_clocks clk] period]
set expected_period [expr {[info exists ::env(FLAT_PERIOD)] ? $::env(FLAT_PERIOD) : ""}]
verdict period [expr {[string is double -strict $expected_period] && abs($core_period - $expected_period) < 0.01}] \
    "clk at $core_period ps from $mode_sdc, expected '$expected_period' ps"

# Parasitics go in after the constraints, because a load set later is timed
# wrongly until the SPEF is read again.
set annotated {}
set parts [list cpe_top $top_spef {}]
foreach slice $slices {
    lappend parts $slice $slice_spef [list -path $slice]
}
foreach {part file path} $parts {
    if {![file exists $file]} continue
    if {[catch {read_spef {*}$path $file} error]} {
        verdict parasitics 0 "$file for $part: $error"
        exit 1
    }
    lappend annotated $part
}
verdict parasitics [expr {[llength $annotated] == 5}] \
    "SPEF read for [expr {[llength $annotated] ? $annotated : "no level"}] ($top_spef, $slice_spef)"
with_output_to_variable annotation { report_parasitic_annotation }
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "     $unannotated drivers without parasitics (clock roots, open outputs and nets of no wire among them)"
}
verdict clocks [expr {$propagated}] [expr {$propagated ? "propagated" : "ideal, for netlists without a clock tree"}]

# worst and total slack
proc slack_of {command} {
    with_output_to_variable text $command
    if {[regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} { return $value }
    return ""
}
puts [format "%-6s %10s %10s" check wns tns]
foreach {check side} {setup max hold min} {
    set wns [slack_of [list report_worst_slack -$side -digits 1]]
    set tns [slack_of [list report_tns -$side -digits 1]]
    if {$wns eq "" || $tns eq ""} {
        verdict $check 0 "report not understood"
        continue
    }
    puts [format "%-6s %10.1f %10.1f" $check $wns $tns]
    verdict $check [expr {$wns >= 0.0}] [format "worst %.1f ps, total %.1f ps" $wns $tns]
}

puts "worst setup paths"
report_checks -path_delay max -sort_by_slack -format summary -group_path_count 5 -endpoint_path_count 1

# paths through the slices' ports
set ports {}
foreach slice $slices {
    lappend ports {*}[get_pins $slice/*]
}
set report [open $report_file w]
puts $report "Flat timing of cpe_top, $mode mode, $corner, SPEF for: $annotated"
close $report
foreach {check side} {setup max hold min} {
    puts "worst $check paths across a slice boundary"
    report_checks -path_delay $side -through $ports -sort_by_slack -format summary -group_path_count 5 -endpoint_path_count 1
    report_checks -path_delay $side -through $ports -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $report_file
}
puts "paths in $report_file"

puts "flat timing ($mode, $corner): $misses misses"
exit [expr {$misses > 0}]
