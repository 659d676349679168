# Antenna-slice partition, 1.41 GHz revision: the base slice's settings with the ECO constraints
source [file join [file dirname [info script]] cpe_slice.tcl]

# The ECO runs beside sign-off jobs, so its sessions keep to four threads.
set_thread_count 4

set sdc_file sdc/cpe_slice_func_eco.sdc
set shift_sdc_file sdc/cpe_slice_shift_eco.sdc

# ECO rounds, on our own extraction. Against sign-off's, it read setup 1 to
# 3 ps worse and hold about 1 ps better. The hold margin sits above the
# base's +6 ps, since flat timing at the top reads hold inside the slice a
# few ps worse than the block alone.
set eco_setup_margin 10.0
set eco_hold_margin 6.5
set eco_fillers {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
