# Session set-up shared by every stage: level settings, views and constraints
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [info script]]

set_thread_count 8

# level settings
source $flow_dir/$level.tcl

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
foreach block $block_views {
    read_lef $block.lef
}

# One corner a session: the slow one (SS) unless FLOW_CORNER names TT or FF.
# A stage that repairs hold sets flow_corners to {SS FF} before sourcing this
# file, and then times both.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
if {![info exists flow_corners]} { set flow_corners [list $corner] }
set corner_role [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $platform/lib/NLDM
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
}
foreach lib_corner $flow_corners {
    set corner_args [expr {[llength $flow_corners] > 1 ? [list -corner $lib_corner] : {}}]
    set lib_role [dict get {SS slow TT typical FF fast} $lib_corner]
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$date.lib.gz
        }
        read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
    }
    foreach macro $sram_masters {
        read_liberty {*}$corner_args $lib_dir/$macro.lib
    }
    foreach block $block_views {
        read_liberty {*}$corner_args ${block}_$lib_role.lib
    }
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Instance names of one master, in natural order (lane 2 before lane 10)
proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

# Macro origins go on the M4 track pitch, so that their M4 pins stay on tracks
set macro_pitch 0.048
proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Reads the checkpoint of an earlier stage, or the netlist for the first one
proc load_stage {name} {
    global build_dir level
    if {$name eq "synth"} {
        read_verilog $build_dir/synth.v
        link_design $level
    } else {
        read_db $build_dir/$name.odb
    }
}

# Loads the constraints and wire values of the level
proc load_timing {} {
    global sdc_file platform dont_use_cells
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# Writes the checkpoint of a stage: the database and the DEF
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# scan_en is held constant in both modes, so repairs would pass over its
# buffer tree: runs a repair with the constant lifted, then sets it again.
proc with_scan_en_free {body} {
    unset_case_analysis [get_ports scan_en]
    uplevel 1 $body
    set_case_analysis 0 [get_ports scan_en]
}
