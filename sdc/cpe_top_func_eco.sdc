# cpe_top, functional mode of the 1.41 GHz revision (ps, fF)
source /opt/signoff/sdc.tcl

# clk
set core_period 709.0
create_clock -name clk -period $core_period [get_ports clk]
# Setup uncertainty stays at the base revision's 22.2 ps, which is above 3% of
# the new period (21.3 ps).
set_clock_uncertainty -setup 22.2 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ring_clk
set ring_period 5000.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# scan_en is low in functional operation, so the scan muxes and the clock gates' test pins are held.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# SRS stream, west edge, 40% outside
set core_outside [at_mean_arrival clk]
set srs_inputs [get_ports {srs_valid srs_data[*] srs_user[*] srs_group[*] srs_last srs_epoch_end}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $srs_inputs
set_input_delay {*}$core_outside -min 0.0 $srs_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports srs_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports srs_ready]

# prediction stream, east edge, 65% outside
set pred_outputs [get_ports {pred_valid pred_data[*] pred_user[*] pred_group[*] pred_last}]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $pred_outputs
set_output_delay {*}$core_outside -min 0.0 $pred_outputs
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] [get_ports pred_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pred_ready]

# register ring, south edge, 40% of the ring period outside
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports, south edge, 40% outside like the ring. Chains 0 to 38 shift on
# clk, chain 39 on ring_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]
# Chains 0 to 31 run through the slices, from scan_in straight to the first
# flop's SI pin and from the last flop to scan_out. With scan_en held low no
# flop takes SI and the tester reads no scan_out, but the slice's timing model
# keeps those arcs whatever scan_en is, so their setup is false in this mode.
# Hold stays checked.
set slice_scan_inputs {}
set slice_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend slice_scan_inputs "scan_in\[$chain\]"
    lappend slice_scan_outputs "scan_out\[$chain\]"
}
set_false_path -setup -from [get_ports $slice_scan_inputs]
set_false_path -setup -to [get_ports $slice_scan_outputs]

set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_in[39]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[39]}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_out[39]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[39]}]

# Asynchronous resets
# Each reset pin clears its two-stage synchronizers at once (rst_n one on each
# clock, ring_rst_n one on ring_clk), and their outputs reach the registers of
# their domain in the same cycle: srs_ready and pred_valid through asynchronous
# clears, the rest through their data inputs. The assertion paths from the
# pins are bounded by one core period and have no hold check. Release is timed
# from the synchronizers' last stage like any other path.
set_max_delay $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossings
# Requests and acknowledges cross through two-flop synchronizers and the data
# is held while the request is up, so each direction is bounded by one core
# period of wire and cells, without the clock trees, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
