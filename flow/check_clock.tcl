# Clock tree record of a level at one corner: insertion delay, skew, and where
# the port registers stand. Sign-off holds the port registers to their window,
# so this script judges only that its inputs are there and every clock has sinks.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_cts"}]
if {![file exists $::env(FLOW_BUILD)/$stage.odb]} {
    puts "MISS input        $::env(FLOW_BUILD)/$stage.odb is missing"
    exit 1
}
source [file join [file dirname [info script]] common.tcl]
set_thread_count 3

set misses 0
proc verdict {name ok text} {
    global misses
    puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "MISS"}] $name $text]
    if {!$ok} { incr misses }
}

load_stage $stage
load_timing
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
        verdict input 0 "$::env(CHECK_SPEF) is missing"
        exit 1
    }
    read_spef $::env(CHECK_SPEF)
    set wires "wires from $::env(CHECK_SPEF)"
} else {
    set wires "wires estimated from placement"
    # as in the clock tree stage: the platform's clock wire is M2-like, our trees run on M5 and up
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# registers on port paths: D reached from an input with no register between, or driving an output
set port_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        dict set port_pins [get_full_name [get_cells -of_objects $pin]] input
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        dict set port_pins [get_full_name [get_cells -of_objects $pin]] output
    }
}

set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/clock_$corner.txt"}]
set report [open $report_file w]
puts $report "Clock tree of $level ($stage) at $corner, ps, arrivals midway between early and late, $wires"
puts "clock tree of $level ($stage) at $corner, ps, $wires"
set header [format "%-9s %9s %7s %7s %7s %6s %6s %14s" clock registers mean min max skew ports "port offsets"]
puts $header
puts $report $header

# SRAMs and hardened blocks, by their masters (an ECO level reads its block's
# views under the revision's name, while the cell keeps the base name)
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    # Arrival at a register: midway between early and late, as the port
    # constraints take it, from the clock's active edge. Macros are no sinks.
    set times [dict create]
    foreach {edge edge_time} [list rise 0.0 fall [expr {$period / 2.0}]] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $macro_masters} continue
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            dict set times [get_full_name $cell] [expr {($early + $late) / 2.0 - $edge_time}]
        }
    }
    if {[dict size $times] == 0} {
        verdict registers 0 "$name reaches no register"
        continue
    }

    set values [dict values $times]
    set average [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    set offsets {}
    dict for {cell side} $port_pins {
        if {[dict exists $times $cell]} { lappend offsets [list $cell $side [expr {[dict get $times $cell] - $average}]] }
    }
    set offsets [lsort -real -index 2 $offsets]
    set low [expr {[llength $offsets] ? [lindex $offsets 0 2] : 0.0}]
    set high [expr {[llength $offsets] ? [lindex $offsets end 2] : 0.0}]

    set line [format "%-9s %9d %7.1f %7.1f %7.1f %6.1f %6d %6.1f to %+.1f" $name [dict size $times] \
        $average $early $late [expr {$late - $early}] [llength $offsets] $low $high]
    puts $line
    puts $report $line

    # the extremes, for the report
    set ranked [lsort -real -stride 2 -index 1 $times]
    foreach {label part} [list earliest [lrange $ranked 0 9] latest [lrange $ranked end-9 end]] {
        puts $report "  $label registers:"
        foreach {cell time} $part { puts $report [format "    %7.1f  %s" $time $cell] }
    }
    foreach {label part} [list earliest [lrange $offsets 0 4] latest [lrange $offsets end-4 end]] {
        puts $report "  $label port registers, against the mean:"
        foreach item $part { puts $report [format "    %+7.1f  %s (%s)" [lindex $item 2] {*}[lrange $item 0 1]] }
    }
}

# Registers behind a clock gate: the clock pin's driver chain, through tree
# buffers and inverters, reaches an integrated clock gate before any port.
proc behind_gate {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 1 }
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} { return 0 }
        set iterm ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} { set iterm $input }
        }
        if {$iterm eq ""} { return 0 }
    }
    return 0
}
set registers 0
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getType] eq "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
            incr gated [behind_gate $iterm]
        }
    }
}
verdict gating [expr {$registers > 0}] [format "%d of %d registers (%.1f%%) behind a clock gate" \
    $gated $registers [expr {$registers ? 100.0 * $gated / $registers : 0}]]
puts $report [format "registers behind a clock gate: %d of %d" $gated $registers]

close $report
puts "report in $report_file"
puts "clock record of $level ($stage, $corner): $misses misses"
exit [expr {$misses > 0}]
