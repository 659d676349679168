# Top level: four slices round a central spine, SRAM row along the north edge

set sdc_file sdc/cpe_top_func.sdc
set sram_masters {fakeram_256x128 fakeram7_256x32}
set slice_view [file normalize $build_dir/../cpe_slice/cpe_slice]
set block_views [list $slice_view]

# Outline, fixed at RTL freeze from the slices, the spine, the channel and the
# SRAM row (auto)
set outline {572.778 434.430}
set core_margin 1.08
set macro_halo 2.0

# what the floorplan check holds the layout to
set aspect_limits {1.25 1.35}
set min_pin_channel 8.0

# slices 2x2 round a 78 um spine, a 12 um channel between the rows;
# quadrants in antenna order, each with its inner edge toward the spine
set slice_master cpe_slice
set spine_width 78.0
set slice_margin 4.05
set slice_channel 12.0
set row_gap 4.0
set slice_quadrants {{north west R0} {north east MY} {south west MX} {south east R180}}

# SRAM row along the north edge, centred on the spine: history pairs facing
# across pin channels, the tap SRAM in the middle behind a channel of its own
set history_master fakeram_256x128
set history_channel 15.0
set tap_master fakeram7_256x32
set tap_channel 10.0
# A bay as wide as the spine opens the row west of the tap channel, above the
# spine. The AR unit and the history rotation place there, between the
# SRAMs that they read; with the row closed they crowded the spine's top and
# the row's two ends, and global routing overflowed.
set ar_bay_width 78.0

# pins: SRS west and prediction east, both at the channel between the slice
# rows; ring, clocks, resets and test south, at the foot of the spine
set pin_layers_h {M4 M6}
set pin_layers_v {M5}
# edge, anchor, stretch in um from the anchor, ports
set pin_groups {
    {left channel -14 14 {srs_*}}
    {right channel -20 20 {pred_*}}
    {bottom spine -35 -1 {clk rst_n ring_clk ring_rst_n scan_*}}
    {bottom spine 1 35 {ring_in_* ring_out_*}}
}

proc pin_anchors {} {
    global slice_master slice_margin slice_channel
    set die [[ord::get_db_block] getDieArea]
    set slice_height [expr {[[[ord::get_db] findMaster $slice_master] getHeight] / 1000.0}]
    dict create \
        channel [expr {$slice_margin + $slice_height + $slice_channel / 2.0}] \
        spine [expr {([$die xMin] + [$die xMax]) / 2000.0}]
}

# routing and grid
set min_routing_layer M2
set max_routing_layer M7
set grid_pin_layer M9

# scan: seven core chains and the ring's chain; chains 0 to 31 run in the
# slices. The flops of the crossings' synchronizers stay plain, and so do the
# flops with an asynchronous clear (the reset synchronizers, srs_ready and
# pred_valid), which have no scan twin in the library.
set scan_chains {clk {32 33 34 35 36 37 38} ring_clk {39}}
set scan_band_height 10.0
set scan_pin_edge bottom
set scan_exclude {*.u_req_sync.* *.u_ack_sync.*}

# Setup repair after placement took the buffers off five ring ports (the
# electrical check wants one at each port), so the top keeps every port's
# buffer. The slice's repair left its own in place.
set keep_port_buffers 1

# placement
set place_density 0.70
# picture: the viewer leaves out cells narrower than a pixel, so the top is drawn wider
set picture_width 3000

# clock tree and repair
# The tree is built of large SLVT buffers in wide clusters. Port budgets count
# from the mean arrival, so each port path loses the 10% derate spread of the
# whole insertion delay (about 500 ps at SS here).
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_max_skew 25.0
# pred_ready meets only the enable of the prediction pin registers' gate,
# which is clocked ahead of them by the depth behind it. Placement repair
# sizes that gate for its 268 registers (ICGx6p67DC); behind the tree it
# drives five buffers, so it takes the SLVT ICGx5 (about 40 ps of setup at
# SS).
set fast_clock_gates {u_pred_out.u_pin_gate.u_icg ICGx5_ASAP7_75t_SL}
# The tree builder gives the gate three levels (gate and two buffers, about
# 110 ps at SS). The gate's clock then had to come so early that its enable
# missed at 0.709 ns, and delaying it moved the registers 62 ps past the
# mean arrival, over the port registers' limit of 5% of the period. The
# registers now hang on five BUFx24 right behind the gate, grouped by x, and
# the gate stands at the groups' centre (share 0 of the way to pred_ready).
# Pulled toward the pin, the gate's clock wire grew and its enable needed a
# hold buffer at FF.
set gated_trees {u_pred_out.u_pin_gate.u_icg 5 BUFx24_ASAP7_75t_SL pred_ready 0.0}
set cts_cluster_size 32
set cts_buffer_distance 60.0
# Useful skew: pairs of clock pin pattern and buffer cell, one buffer ahead of
# each matching pin. The reduction's renormalizing shift (renorm2, five
# registers) is the end of its longest chain, from the aligned partials
# through the four-way sum and the leading-bit count, and the 1.41 GHz ECO
# could not close it (4 to 16 ps short in five layouts). Its own paths, into
# the rounding of the projection coefficients, had 23 ps to spare.
set clock_pin_delays {u_reduce.renorm2*/CLK BUFx2_ASAP7_75t_SL}
# The setup margins leave the 1.41 GHz ECO less to do. With 20 ps and 15 ps
# the reduction's chains kept 15 ps at 0.740 ns, and the rounds left them up
# to 16 ps short of 0.709 ns.
set setup_margin 30.0
set hold_margin 5.0
# on extracted wires: sign-off reads hold inside a block a few ps worse in flat timing
set routed_setup_margin 25.0
set routed_hold_margin 5.0

# shift mode, for hold repair of the chains
set shift_sdc_file sdc/cpe_top_shift.sdc
set min_clock_layer M4
