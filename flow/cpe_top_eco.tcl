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

# Flat timing of the revision takes the output ports' reference register
# from all clock sinks, slices included, and so reads the prediction outputs
# 11 ps worse than the top alone. On sign-off's parasitics it read them
# another 4 ps worse than our own extraction did.
set eco_output_margin 25.0

# Output ports that flat timing reads worse than this timer: it takes the
# ports' reference register behind the prediction unit's clock gate (42 ps of
# common clock path credited), sign-off one in the AR unit (18 ps), and
# sign-off's extraction read these paths up to 14 ps slower than ours on the
# trial run of this revision. A port under this margin gets its path gates
# sized, and a launching register that stands apart from its clock leaf
# moves next to the leaf's driver.
set eco_output_path_margin 40.0
set eco_far_register_um 20.0
