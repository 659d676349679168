# Antenna-slice partition, drawn as instance u_slice0 (R0): outer edge north, inner edge east

set sdc_file sdc/cpe_slice_func.sdc
set sram_masters {fakeram_256x64 fakeram7_128x64}
set block_views {}

# Outline, fixed at RTL freeze from the sizing rule (auto): the synthesized
# cell area at the starting utilization, at 1.5:1, never narrower than the
# basis row
set outline {243.324 163.080}
set aspect_ratio 1.5
set core_margin 1.08
set target_utilization 62.0
set macro_halo 2.0

# what the floorplan check holds the layout to
set aspect_limits {1.45 1.55}
set utilization_tolerance 2.0
set min_pin_channel 12.0

# basis store: one row along the north edge, pairs facing across a pin channel
set basis_master fakeram_256x64
set basis_channel 15.0

# working store: two stacks facing each other, west of the pin band on the east edge
set work_master fakeram7_128x64
set work_channel 15.0
set work_stack_gap 2.0
set pin_band 20.0

# pins, all on the east edge, from south to north in the order of the spine:
# edge, anchor, stretch in um from the anchor, ports. Pins use M4 alone,
# because under MX an M4 track and an M6 track can't both line up with the
# top's, wherever the slice is placed.
set pin_layers_h {M4}
set pin_layers_v {M5}
set pin_groups {
    {right south 2 19 {part_*}}
    {right south 19 26 {cmd_*}}
    {right south 26 35 {coef_*}}
    {right south 35 61 {snap_*}}
    {right south 61 82 {expn_*}}
    {right south 82 87 {clk rst scan_*}}
}

# The band starts 8 um up the edge, because the top's channel buses turn into
# the spine at this corner and the router found more nets than tracks there.
proc pin_anchors {} {
    return {south 8}
}

# routing and grid
set min_routing_layer M2
set max_routing_layer M6
set grid_pin_layer M6

# scan: the scan_in and scan_out bits of each clock's chains
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_band_height 10.0
set scan_pin_edge right
set scan_exclude {}

# placement
set place_density 0.70

# clock tree and repair
# The tree is built of large SLVT buffers in wide clusters. Port budgets count
# from the mean arrival, so each port path loses the 10% derate spread of the
# whole insertion delay; SLVT took the slice's tree from 382-405 ps to
# 304-326 ps at placement, for about 1% of its cells.
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_max_skew 25.0
set cts_cluster_size 32
set cts_buffer_distance 60.0
set setup_margin 5.0
set hold_margin 5.0
# on extracted wires: sign-off reads hold inside a block a few ps worse in flat timing
set routed_setup_margin 5.0
set routed_hold_margin 5.0

# shift mode, for hold repair of the chains
set shift_sdc_file sdc/cpe_slice_shift.sdc
set min_clock_layer M4
