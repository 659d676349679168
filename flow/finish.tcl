# Fillers, final checks and the hand-off netlist and DEF
source [file join [file dirname [info script]] common.tcl]
load_stage 9_detail_route

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
