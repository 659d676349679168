# cpe_slice, functional mode of the 1.41 GHz revision (ps, fF)
source /opt/signoff/sdc.tcl

# clk
set period 709.0
create_clock -name clk -period $period [get_ports clk]
# Setup uncertainty stays at the base revision's 22.2 ps, which is above 3% of
# the new period (21.3 ps).
set_clock_uncertainty -setup 22.2 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# scan_en is low in functional operation, so the scan muxes and the clock gates' test pins are held.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Ports against the top
# Every slice port has a register on each side of the boundary and no logic
# between. The top's half of such a path is its register, the route along the
# spine and the skew between the two clock trees, while ours is only the wire
# from the pin to the port register beside it. The top therefore gets 60% of
# the period and the slice keeps 40% (283.6 ps). The early figure takes no
# credit for the clock to output of the register on the other side.
set outside_max [expr {0.60 * $period}]
set outside [at_mean_arrival clk]

set slice_inputs [get_ports {rst scan_in[*] snap_valid snap_beat[*] snap_data[*] cmd_valid cmd_data[*] coef_valid coef_sel[*] coef_data[*] coef_exp[*]}]
set_input_delay {*}$outside -max $outside_max $slice_inputs
set_input_delay {*}$outside -min 0.0 $slice_inputs

set slice_outputs [get_ports {scan_out[*] part_valid part_data[*] part_exp[*] expn_valid expn_data[*]}]
set_output_delay {*}$outside -max $outside_max $slice_outputs
set_output_delay {*}$outside -min 0.0 $slice_outputs
