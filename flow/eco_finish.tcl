# The last ECO round as the revision's database, DEF and hand-off netlists
source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_START)
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
