# Share of SLVT among a level's standard cells, held to the cap of 28%
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set stage $::env(CHECK_STAGE)
set slvt_limit 28.0
set_thread_count 3

set misses 0
proc verdict {name ok text} {
    global misses
    puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "MISS"}] $name $text]
    if {!$ok} { incr misses }
}

set checkpoint $build_dir/$stage.odb
if {![file exists $checkpoint]} {
    verdict input 0 "$checkpoint is missing"
    exit 1
}
read_db $checkpoint

# cells by threshold voltage; macros and blocks are no standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0 tap 0 fill 0 decap 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    switch -glob -- [$master getName] {
        TAPCELL* { dict incr counts tap }
        FILLER* { dict incr counts fill }
        DECAP* { dict incr counts decap }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { lappend unknown [$master getName] }
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]

puts "threshold voltage mix of $level ($stage)"
puts [format "%-6s %8s %7s" vt cells share]
foreach vt {LVT RVT SLVT} {
    puts [format "%-6s %8d %6.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}]]
}
puts [format "left out: %d taps, %d fill, %d decap" [dict get $counts tap] [dict get $counts fill] [dict get $counts decap]]

set unknown [lsort -unique $unknown]
verdict masters [expr {[llength $unknown] == 0 && $cells > 0}] \
    "$cells standard cells, [llength $unknown] masters of no known threshold voltage [lrange $unknown 0 4]"
set share [expr {100.0 * [dict get $counts SLVT] / max(1, $cells)}]
verdict slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] [format "%.1f%% (at most %.1f%%)" $share $slvt_limit]

puts "threshold voltage check of $level ($stage): $misses misses"
exit [expr {$misses > 0}]
