# Setup at SS: registers that capture a path under the margin take the SLVT
# flop of the same size, whose setup time is shorter. Same footprint, so no
# cell moves. Clock gates, which end paths too, belong to the held tree.
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin] {
    set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![[$inst getMaster] isSequential]} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
}
puts "registers to SLVT: $swapped"
