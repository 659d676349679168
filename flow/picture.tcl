# Layout picture of a stage's DEF, drawn off screen
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] $level.tcl]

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
read_def $::env(PICTURE_DEF)

# cells and macros, with the power grid and its straps hidden
if {![info exists picture_width]} {
    set picture_width 1200
}
save_image -width $picture_width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    $::env(PICTURE_PNG)
