# Holds a floorplan or placed DEF to the level's floorplan and scan targets:
# outline, starting utilization, macro orientation and pin channels, keep-outs,
# pin edges, routing and supply layers, the scan chains and, for an ECO
# layout, the base layout's macro places. Exits 1 on a miss.
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set check_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] $level.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
foreach view $block_views {
    read_lef $view.lef
}
read_def $check_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc verdict {name ok text} {
    global misses
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $text]
    if {!$ok} { incr misses }
}
proc um {value} { expr {$value / 1000.0} }

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
lassign $aspect_limits aspect_min aspect_max
verdict outline [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "die %.2f x %.2f um, %.3f:1 (allowed %.2f to %.2f)" $die_width $die_height $aspect $aspect_min $aspect_max]

# macros: placed, never turned by 90 degrees, inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    verdict macro_placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
    verdict macro_orientation [expr {$orient in {R0 MY MX R180}}] "$name $orient"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict macro_in_core $inside "$name at ([um [$box xMin]], [um [$box yMin]])"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
        if {$overlap} { verdict macro_overlap 0 "[$first getName] and [$second getName]" }
    }
}

# An ECO layout keeps every macro at the place and orientation that the base
# layout (CHECK_BASE_DEF) gives it.
if {[info exists ::env(CHECK_BASE_DEF)]} {
    set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
    set base_macros [dict create]
    set base_dbu 1000.0
    set base_def [open $::env(CHECK_BASE_DEF)]
    while {[gets $base_def line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> base_dbu
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $line -> name master x y orient]} continue
        set base_master [[ord::get_db] findMaster $master]
        if {$base_master eq "NULL" || ![$base_master isBlock]} continue
        dict set base_macros $name [list [expr {$x / double($base_dbu)}] [expr {$y / double($base_dbu)}] [dict get $def_orients $orient]]
    }
    close $base_def
    foreach inst $macros {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set here [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
        set base [expr {[dict exists $base_macros $name] ? [dict get $base_macros $name] : "none"}]
        set same [expr {$base ne "none" && abs([lindex $here 0] - [lindex $base 0]) < 1e-6 \
            && abs([lindex $here 1] - [lindex $base 1]) < 1e-6 && [lindex $here 2] eq [lindex $base 2]}]
        verdict macro_as_base $same "$name at ([lindex $here 0], [lindex $here 1]) [lindex $here 2], base: $base"
    }
    verdict macro_count [expr {[dict size $base_macros] == [llength $macros]}] \
        "[llength $macros] macros, [dict size $base_macros] in the base"
}

# SRAM pins sit on the west side in R0. Whatever faces them, up to the next
# macro or the core edge, must leave a channel for their escape.
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} continue
    set box [$inst getBBox]
    set facing_west [expr {[$inst getOrient] in {R0 MX}}]
    set room [expr {$facing_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$o yMin] >= [$box yMax] || [$o yMax] <= [$box yMin]} continue
        if {$facing_west && [$o xMax] <= [$box xMin]} { set room [expr {min($room, [$box xMin] - [$o xMax])}] }
        if {!$facing_west && [$o xMin] >= [$box xMax]} { set room [expr {min($room, [$o xMin] - [$box xMax])}] }
    }
    verdict pin_channel [expr {[um $room] >= $min_pin_channel}] \
        [format "%s faces %.2f um (at least %.1f)" [$inst getName] [um $room] $min_pin_channel]
}

# standard cells: starting utilization, and none inside a macro's halo
set cell_area 0.0
set intruders {}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] \
            && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
if {$stage eq "floorplan" && [info exists target_utilization]} {
    set keepout 0.0
    foreach macro $macros {
        set m [$macro getBBox]
        set keepout [expr {$keepout + ([um [$m dx]] + 2 * $macro_halo) * ([um [$m dy]] + 2 * $macro_halo)}]
    }
    set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]] - $keepout)}]
    verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% of the core less macros and halos (target %.1f%% within %.1f)" \
        $utilization $target_utilization $utilization_tolerance]
}

# pins on the edges and stretches that the settings give
set anchors [pin_anchors]
foreach group $pin_groups {
    lassign $group edge anchor from to patterns
    set base [dict get $anchors $anchor]
    set low [expr {round(($base + $from) * $dbu)}]
    set high [expr {round(($base + $to) * $dbu)}]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} continue
        incr count
        set pin [lindex [$bterm getBPins] 0]
        set box [$pin getBBox]
        switch $edge {
            left { set ok [expr {[$box xMin] == [$die xMin]}]; set at [expr {([$box yMin] + [$box yMax]) / 2}] }
            right { set ok [expr {[$box xMax] == [$die xMax]}]; set at [expr {([$box yMin] + [$box yMax]) / 2}] }
            bottom { set ok [expr {[$box yMin] == [$die yMin]}]; set at [expr {([$box xMin] + [$box xMax]) / 2}] }
            top { set ok [expr {[$box yMax] == [$die yMax]}]; set at [expr {([$box xMin] + [$box xMax]) / 2}] }
        }
        set layer [[lindex [$pin getBoxes] 0] getTechLayer]
        if {!$ok || $at < $low || $at > $high || [$layer getName] ni [concat $pin_layers_h $pin_layers_v]} {
            lappend wrong $name
        }
    }
    verdict pin_edge [expr {$count > 0 && [llength $wrong] == 0}] \
        "$patterns: $count pins, [llength $wrong] off $edge [expr {$base + $from}]-[expr {$base + $to}] um [lrange $wrong 0 3]"
}

# routing and supply layers against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply
verdict routing_layer [expr {$max_routing_layer eq $limit_layer}] "flow routes up to $max_routing_layer, limit $limit_layer"
verdict supply_layer [expr {$grid_pin_layer eq $limit_supply}] "supply pins on $grid_pin_layer, limit $limit_supply"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level_of [[$box getTechLayer] getRoutingLevel]
            if {[$net getSigType] in {POWER GROUND}} {
                set ok [expr {[[$box getTechLayer] getName] eq $grid_pin_layer}]
            } else {
                set ok [expr {$level_of <= $top_level}]
            }
            if {!$ok} { verdict pin_layer 0 "[$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}

if {$stage eq "placed"} {
    # Scan chains: trace from each scan_in port through buffers and
    # inverters, SI to QN, to its scan_out port, and find each flop's clock.
    proc followers {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master]} {
                if {$pin eq "SI"} { lappend found [list flop $inst] }
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend found {*}[followers [$out getNet]]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        return $found
    }
    proc clock_root {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { return "" }
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set net [[$driver findITerm $input] getNet]
        }
        return ""
    }

    set on_chain [dict create]
    set expected 0
    foreach {clock ports} $scan_chains {
        set lengths {}
        foreach bit $ports {
            incr expected
            set start [[$block findBTerm "scan_in\[$bit\]"] getNet]
            set next [followers $start]
            set length 0
            set ok 1
            set end ""
            set last "scan_in\[$bit\]"
            while {$ok} {
                set flops [lsearch -all -inline -index 0 $next flop]
                set outs [lsearch -all -inline -index 0 $next port]
                if {[llength $flops] == 1 && [llength $outs] == 0} {
                    set inst [lindex $flops 0 1]
                    if {[dict exists $on_chain [$inst getName]] || [clock_root $inst] ne $clock} { set ok 0; break }
                    dict set on_chain [$inst getName] $bit
                    set last [$inst getName]
                    incr length
                    set next [followers [[$inst findITerm QN] getNet]]
                } elseif {[llength $flops] == 0 && [llength $outs] == 1} {
                    set end [lindex $outs 0 1]
                    break
                } else {
                    set ok 0
                }
            }
            if {!$ok} { set end "a break after $last ([llength $next] followers)" }
            set ok [expr {$ok && $end eq "scan_out\[$bit\]" && $length > 0}]
            verdict scan_chain $ok "scan_in\[$bit\] to [expr {$end eq "" ? "no scan output" : $end}], $length flops on $clock"
            lappend lengths $length
        }
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        verdict scan_balance [expr {$longest - $shortest <= 1 + $longest / 20}] "$clock chains $shortest to $longest flops"
    }

    # every scan flop on a chain, every plain flop excluded on purpose
    set loose {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} { lappend loose [$inst getName] }
        if {[regexp {^DFFHQN} $master]} {
            set excluded 0
            foreach pattern $scan_exclude {
                if {[string match $pattern [$inst getName]]} { set excluded 1 }
            }
            if {!$excluded} { lappend plain [$inst getName] }
        }
    }
    verdict scan_coverage [expr {[llength $loose] == 0 && [llength $plain] == 0}] \
        "[dict size $on_chain] flops on $expected chains, [llength $loose] scan flops off chain, [llength $plain] plain flops not excluded [lrange [concat $loose $plain] 0 3]"
}

puts "floorplan check of $level ($stage): $misses misses"
exit [expr {$misses > 0}]
