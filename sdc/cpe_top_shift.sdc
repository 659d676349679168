# cpe_top, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# clk and ring_clk from the tester, each on its own pin
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# scan_en is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Every port gets 40% of the shift period outside, scan ports included.
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set shift_outside [expr {0.40 * $shift_period}]

# core ports
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {srs_valid srs_data[*] srs_user[*] srs_group[*] srs_last srs_epoch_end pred_ready} $core_scan_inputs]]
set core_outputs [get_ports [concat {srs_ready pred_valid pred_data[*] pred_user[*] pred_group[*] pred_last} $core_scan_outputs]]
set_input_delay {*}$core_outside -max $shift_outside $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $shift_outside $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ring ports, with the ring's chain 39
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[39]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[39]}]
set_input_delay {*}$ring_outside -max $shift_outside $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $shift_outside $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Asynchronous resets
# Each reset pin clears its two-stage synchronizers at once (rst_n one on each
# clock, ring_rst_n one on ring_clk), and their outputs reach the registers of
# their domain in the same cycle: srs_ready and pred_valid through asynchronous
# clears, the rest through their data inputs. The assertion paths from the
# pins are bounded by one core period and have no hold check. Release is timed
# from the synchronizers' last stage like any other path.
set_max_delay 740.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 740.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossings
# The two clocks come from separate tester pins, so the functional crossings
# keep the bound of the functional mode, without the clock trees and without
# a hold check. The chains themselves never cross.
set_max_delay 740.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 740.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
