# Synthesis of one level with gatesyn.
# Words: TOP OUT_DIR SDC BLACKBOXES FILES...  (BLACKBOXES is a Tcl list, may be empty)
lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# Slow corner, LVT first so that its units and flops lead, SRAM views last
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Kit bars and the flop without a scan twin. Scan flops come in by the swap
# after the floorplan, so none is chosen here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# Registers stay as written, with their own polarity, so that sign-off can
# pair them with the RTL and the swap can find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SLVT is capped at 28% of the cells, so its leakage is priced well above the kit's default.
set_layout_estimate -figures {leak_price 0.3}

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v

# Cell counts by kind and threshold voltage; macros are SRAMs and hardened blocks
set counts [dict create cells 0 macros 0 registers 0 clock_gates 0 LVT 0 RVT 0 SLVT 0]
set areas [dict create cells 0.0 macros 0.0]
set usage [open $out_dir/synth_cells.txt]
while {[gets $usage line] >= 0} {
    if {[scan $line "%d %f %s" count area cell] != 3 || $cell eq "cells"} continue
    if {![string match *_ASAP7_75t_* $cell]} {
        dict incr counts macros $count
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts cells $count
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { dict incr counts registers $count }
    if {[string match ICG* $cell]} { dict incr counts clock_gates $count }
    switch -glob -- $cell {
        *_ASAP7_75t_SL { dict incr counts SLVT $count }
        *_ASAP7_75t_L { dict incr counts LVT $count }
        *_ASAP7_75t_R { dict incr counts RVT $count }
    }
}
close $usage

set report [open $out_dir/cell_counts.txt w]
puts $report "level $top"
dict for {name value} $counts { puts $report [format "%-12s %8d" $name $value] }
puts $report [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
puts $report [format "%-12s %8.1f" cell_area [dict get $areas cells]]
puts $report [format "%-12s %8.1f" macro_area [dict get $areas macros]]
close $report
