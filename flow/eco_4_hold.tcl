# Hold at FF: the faster cells of rounds 2 and 3 leave short paths under the
# margin, nearly all of them scan connections from one flop's QN into the
# next flop's SI. Each such end gets a buffer ahead of its pin, and another
# while it stays under the margin. A general hold repair also pads every end
# near the margin, which took 2,415 buffers for 72 ends in a trial.
set moves_cells 1
global_route -start_incremental

set hold_buffer BUFx2_ASAP7_75t_R
set inserted 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin]
    if {![llength $ends]} break
    foreach path $ends {
        set pin [get_property $path endpoint]
        if {[string first / [get_full_name $pin]] < 0} continue
        insert_buffer -load_pins [list $pin] -buffer_cell $hold_buffer -buffer_name eco_hold -net_name eco_hold
        incr inserted
    }
}
puts "hold buffers: $inserted"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
