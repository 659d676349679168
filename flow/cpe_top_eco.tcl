# Top level, 1.41 GHz revision: the base top's settings with the ECO constraints and the ECO slice's views
source [file join [file dirname [info script]] cpe_top.tcl]

set_thread_count 4

set sdc_file sdc/cpe_top_func_eco.sdc
set shift_sdc_file sdc/cpe_top_shift_eco.sdc

# The views keep the slice revision's name (cpe_slice_eco.lef and so on),
# while the cell inside them is still cpe_slice.
set slice_view [file normalize $build_dir/../cpe_slice_eco/cpe_slice_eco]
set block_views [list $slice_view]

# ECO rounds, on our own extraction. On the base layout it read the AR
# multipliers about 3 ps worse than sign-off's parasitics, the prediction
# outputs about 2 ps better and the SRS inputs up to 7 ps worse, so the setup
# margin covers either way. The hold margin is the base flow's.
set eco_setup_margin 8.0
set eco_hold_margin 5.0
set eco_fillers {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# This timer reads the prediction outputs' budgets from their reference pin
# more strictly than sign-off's timer (tools/README.rst, section Flat
# timing), and the outputs get a setup margin of their own in that reading.
set eco_output_margin 25.0

# An output port under this margin, in the same reading, gets its path gates
# sized, and a launching register that stands apart from its clock leaf
# moves next to the leaf's driver.
set eco_output_path_margin 40.0
set eco_far_register_um 20.0
