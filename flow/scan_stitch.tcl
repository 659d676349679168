# Scan stitching by location, after a first global placement.
# Each clock's scan flops are cut into as many stripes as it has chains,
# stripes that run in from the edge with the scan pins. A chain walks its
# stripe inward along one half and back out along the other, in bands of
# scan_band_height, so that it starts and ends near the pins. SDFH has only
# QN, so every stage inverts the shifted bit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]

# along: the coordinate that runs away from the pin edge; across: the other
set die [$block getDieArea]
switch $scan_pin_edge {
    right { set along_index 0; set far_sign -1 }
    left { set along_index 0; set far_sign 1 }
    bottom { set along_index 1; set far_sign 1 }
    top { set along_index 1; set far_sign -1 }
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan port $name is missing" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

set chain_report {}
foreach {clock ports} $scan_chains {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set location [$inst getLocation]
        set along [expr {$far_sign * [lindex $location $along_index]}]
        set across [lindex $location [expr {1 - $along_index}]]
        lappend flops [list $along $across $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $ports]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set walk {}
        foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {1 -1} {
            set steps {}
            foreach flop $part {
                lassign $flop along across inst
                set row [expr {$direction * ($along / $band)}]
                lappend steps [list $row [expr {$row % 2 ? -$across : $across}] $inst]
            }
            set steps [lsort -integer -index 1 $steps]
            set steps [lsort -integer -index 0 $steps]
            lappend walk {*}[lmap step $steps {lindex $step 2}]
        }

        set bit [lindex $ports $chain]
        set previous [port_net $block "scan_in\[$bit\]"]
        foreach inst $walk {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $qn connect $previous
            }
        }

        # The scan output leaves its placeholder driver for the last stage;
        # a placeholder left without loads goes.
        set port [$block findBTerm "scan_out\[$bit\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] == 0} {
                foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old
            }
        }
        lappend chain_report [list $clock $bit [llength $walk]]
    }
}

set report [open $build_dir/scan_chains.txt w]
foreach chain $chain_report {
    puts $report [join $chain " "]
}
close $report
puts "scan stitch: [llength $chain_report] chains, lengths [lmap chain $chain_report {lindex $chain 2}]"
