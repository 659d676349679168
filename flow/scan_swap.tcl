# Scan flop swap: every plain rising-edge flop becomes its scan twin
source [file join [file dirname [info script]] common.tcl]
load_stage 2_grid

set block [ord::get_db_block]
set db [ord::get_db]

# scan_en reaches every new SE pin; SI is tied to it until the chains are stitched
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    [$scan_flop findITerm SI] connect $scan_en_net
    incr swapped
}
global_connect

# Flops that have no scan twin or were excluded on purpose
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DLL|DHL)} [[$inst getMaster] getName]]} { incr plain }
}
puts "scan swap: $swapped flops swapped, [llength $kept] excluded, $plain plain sequential cells left"
set report [open $build_dir/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "excluded [llength $kept]"
puts $report "plain $plain"
close $report

save_stage 3_scan_swap
