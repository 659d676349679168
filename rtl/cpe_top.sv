// Siliguri-CPE channel prediction engine, top level
//
// Four antenna slices run in lockstep under the sequencer's command stream.
// Around them sit the SRS ingest, the reduction with its reciprocal square
// root, the AR unit, the prediction output and the register ring. Every signal
// to or from a slice passes a register on the top's side with no logic
// between that register and the slice pin.
module cpe_top
  import cpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  input  logic         srs_valid,
  output logic         srs_ready,
  input  logic [127:0] srs_data,
  input  logic [5:0]   srs_user,
  input  logic [2:0]   srs_group,
  input  logic         srs_last,
  input  logic         srs_epoch_end,

  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [255:0] pred_data,
  output logic [5:0]   pred_user,
  output logic [2:0]   pred_group,
  output logic         pred_last,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data
);

  // Resets
  logic rst;
  logic ring_rst;

  cpe_reset_sync u_core_reset (
    .clk     (clk),
    .arst_n  (rst_n),
    .scan_en (scan_en),
    .rst     (rst)
  );

  cpe_reset_sync u_ring_reset (
    .clk     (ring_clk),
    .arst_n  (ring_rst_n),
    .scan_en (scan_en),
    .rst     (ring_rst)
  );

  // The core reset on the ring clock, for the ring node's answers only
  logic core_rst_ring;

  cpe_reset_sync u_core_reset_ring (
    .clk     (ring_clk),
    .arst_n  (rst_n),
    .scan_en (scan_en),
    .rst     (core_rst_ring)
  );

  // Top chains 32 to 39 are stitched in the layout flow, which replaces this connection.
  assign scan_out[39:32] = scan_in[39:32];

  // SRS ingest
  logic                   core_ready;
  logic                   defaults_pending;
  logic                   defaults_taken;
  logic [3:0]             snap_valid;
  logic [3:0][2:0]        snap_beat;
  logic [3:0][127:0]      snap_data;
  logic                   snap_done;
  logic                   snap_done_buf;
  logic [5:0]             snap_done_user;
  logic [2:0]             snap_done_group;
  logic                   snap_done_epoch_end;
  logic                   snap_release;
  logic                   snap_release_buf;
  logic                   count_accepted;
  logic                   count_malformed;

  cpe_srs_ingest u_ingest (
    .clk                 (clk),
    .rst                 (rst),
    .enable              (core_ready),
    .srs_valid           (srs_valid),
    .srs_ready           (srs_ready),
    .srs_data            (srs_data),
    .srs_user            (srs_user),
    .srs_group           (srs_group),
    .srs_last            (srs_last),
    .srs_epoch_end       (srs_epoch_end),
    .snap_valid          (snap_valid),
    .snap_beat           (snap_beat),
    .snap_data           (snap_data),
    .snap_done           (snap_done),
    .snap_done_buf       (snap_done_buf),
    .snap_done_user      (snap_done_user),
    .snap_done_group     (snap_done_group),
    .snap_done_epoch_end (snap_done_epoch_end),
    .snap_release        (snap_release),
    .snap_release_buf    (snap_release_buf),
    .count_accepted      (count_accepted),
    .count_malformed     (count_malformed)
  );

  // Sequencer
  logic             count_commit;
  logic             count_drop;
  logic [4:0]       mu_base;
  logic [3:0]       floor_shift;
  logic             ar_init_start;
  logic             ar_init_done;
  logic             p_valid;
  logic [3:0][31:0] p_data;
  logic             space;
  logic             meta_valid;
  logic [5:0]       meta_user;
  logic [2:0]       meta_group;
  logic             issue_valid;
  reduce_kind_t     issue_kind;
  logic             issue_ctx;
  logic [1:0]       issue_col;
  logic [5:0]       issue_user;
  logic [2:0]       issue_group;
  logic [1:0][3:0]  ctx_floor;
  logic             reduce_coef_valid;
  logic [3:0]       reduce_coef_sel;
  logic [31:0]      reduce_coef_data;
  logic [7:0]       reduce_coef_exp;
  logic             reduce_coef_root;
  logic             reduce_c_saturated;
  logic [1:0]             rotate_request;
  logic [1:0][5:0]        rotate_user;
  logic [1:0][4:0]        rotate_mu;
  logic [1:0][GROUPS-1:0] rotate_groups;
  logic [1:0][GROUPS-1:0] rotate_mask;
  logic [1:0]             rotation_hold;
  logic [3:0]             rotation_busy;
  logic [3:0][5:0]        rotation_user;
  logic             drop_valid;
  logic             drop_ctx;
  logic             drop;
  logic             cmd_valid;
  slice_cmd_t       cmd;
  logic             cmd_init;
  logic             coef_valid;
  logic [3:0]       coef_sel;
  logic [31:0]      coef_data;
  logic [7:0]       coef_exp;

  cpe_sequencer u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .snap_done           (snap_done),
    .snap_done_buf       (snap_done_buf),
    .snap_done_user      (snap_done_user),
    .snap_done_group     (snap_done_group),
    .snap_done_epoch_end (snap_done_epoch_end),
    .snap_release        (snap_release),
    .snap_release_buf    (snap_release_buf),
    .core_ready          (core_ready),
    .defaults_pending    (defaults_pending),
    .defaults_taken      (defaults_taken),
    .mu_base             (mu_base),
    .floor_shift         (floor_shift),
    .count_commit        (count_commit),
    .count_drop          (count_drop),
    .ar_init_start       (ar_init_start),
    .ar_init_done        (ar_init_done),
    .p_valid             (p_valid),
    .p_data              (p_data),
    .space               (space),
    .meta_valid          (meta_valid),
    .meta_user           (meta_user),
    .meta_group          (meta_group),
    .issue_valid         (issue_valid),
    .issue_kind          (issue_kind),
    .issue_ctx           (issue_ctx),
    .issue_col           (issue_col),
    .issue_user          (issue_user),
    .issue_group         (issue_group),
    .ctx_floor           (ctx_floor),
    .reduce_coef_valid   (reduce_coef_valid),
    .reduce_coef_sel     (reduce_coef_sel),
    .reduce_coef_data    (reduce_coef_data),
    .reduce_coef_exp     (reduce_coef_exp),
    .reduce_c_saturated  (reduce_c_saturated),
    .drop_valid          (drop_valid),
    .drop_ctx            (drop_ctx),
    .drop                (drop),
    .rotate_request      (rotate_request),
    .rotate_user         (rotate_user),
    .rotate_mu           (rotate_mu),
    .rotate_groups       (rotate_groups),
    .rotate_mask         (rotate_mask),
    .rotation_hold       (rotation_hold),
    .rotation_busy       (rotation_busy),
    .rotation_user       (rotation_user),
    .cmd_valid           (cmd_valid),
    .cmd                 (cmd),
    .cmd_init            (cmd_init),
    .coef_valid          (coef_valid),
    .coef_sel            (coef_sel),
    .coef_data           (coef_data),
    .coef_exp            (coef_exp)
  );

  // Slice boundary registers, top side
  logic [3:0]                      snap_valid_q;
  logic [3:0][2:0]                 snap_beat_q;
  logic [3:0][127:0]               snap_data_q;
  logic [3:0]                      cmd_valid_q;
  logic [3:0][CMD_WIDTH-1:0]       cmd_data_q;
  logic [3:0]                      coef_valid_q;
  logic [3:0][3:0]                 coef_sel_q;
  logic [3:0][31:0]                coef_data_q;
  logic [3:0][7:0]                 coef_exp_q;
  logic [3:0]                      part_valid;
  logic [3:0][79:0]                part_data;
  logic [3:0][7:0]                 part_exp;
  logic [3:0]                      part_valid_q;
  logic [3:0][79:0]                part_data_q;
  logic [3:0][7:0]                 part_exp_q;
  logic [3:0]                      expn_valid;
  logic [3:0][127:0]               expn_data;
  logic [3:0]                      expn_valid_q;
  logic [3:0][127:0]               expn_data_q;

  for (genvar s = 0; s < SLICES; s++) begin : g_boundary
    slice_cmd_t slice_cmd;
    logic       clk_snap;
    logic       clk_coef;

    // Slice 0 writes the canonical columns during the sweep
    always_comb begin
      slice_cmd = cmd;
      if (s == 0 && cmd_init) begin
        slice_cmd.lop = LOP_INIT_ONE;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        snap_valid_q[s] <= 1'b0;
        cmd_valid_q[s] <= 1'b0;
        coef_valid_q[s] <= 1'b0;
        part_valid_q[s] <= 1'b0;
        expn_valid_q[s] <= 1'b0;
      end else begin
        snap_valid_q[s] <= snap_valid[s];
        cmd_valid_q[s] <= cmd_valid;
        coef_valid_q[s] <= coef_valid;
        part_valid_q[s] <= part_valid[s];
        expn_valid_q[s] <= expn_valid[s];
      end
    end

    cpe_clock_gate u_gate_snap (.clk(clk), .en(snap_valid[s] | rst), .test_en(scan_en), .gclk(clk_snap));
    cpe_clock_gate u_gate_coef (.clk(clk), .en(coef_valid | rst), .test_en(scan_en), .gclk(clk_coef));

    always_ff @(posedge clk_snap) begin
      snap_beat_q[s] <= snap_beat[s];
      snap_data_q[s] <= snap_data[s];
    end

    always_ff @(posedge clk_coef) begin
      coef_sel_q[s] <= coef_sel;
      coef_data_q[s] <= coef_data;
      coef_exp_q[s] <= coef_exp;
    end

    always_ff @(posedge clk) begin
      cmd_data_q[s] <= CMD_WIDTH'(slice_cmd);
      part_data_q[s] <= part_data[s];
      part_exp_q[s] <= part_exp[s];
      expn_data_q[s] <= expn_data[s];
    end
  end

  // Slices: NW antennas 0-15, NE 16-31, SW 32-47, SE 48-63
  cpe_slice u_slice0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0]),
    .snap_valid (snap_valid_q[0]),
    .snap_beat  (snap_beat_q[0]),
    .snap_data  (snap_data_q[0]),
    .cmd_valid  (cmd_valid_q[0]),
    .cmd_data   (cmd_data_q[0]),
    .coef_valid (coef_valid_q[0]),
    .coef_sel   (coef_sel_q[0]),
    .coef_data  (coef_data_q[0]),
    .coef_exp   (coef_exp_q[0]),
    .part_valid (part_valid[0]),
    .part_data  (part_data[0]),
    .part_exp   (part_exp[0]),
    .expn_valid (expn_valid[0]),
    .expn_data  (expn_data[0])
  );

  cpe_slice u_slice1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .snap_valid (snap_valid_q[1]),
    .snap_beat  (snap_beat_q[1]),
    .snap_data  (snap_data_q[1]),
    .cmd_valid  (cmd_valid_q[1]),
    .cmd_data   (cmd_data_q[1]),
    .coef_valid (coef_valid_q[1]),
    .coef_sel   (coef_sel_q[1]),
    .coef_data  (coef_data_q[1]),
    .coef_exp   (coef_exp_q[1]),
    .part_valid (part_valid[1]),
    .part_data  (part_data[1]),
    .part_exp   (part_exp[1]),
    .expn_valid (expn_valid[1]),
    .expn_data  (expn_data[1])
  );

  cpe_slice u_slice2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .snap_valid (snap_valid_q[2]),
    .snap_beat  (snap_beat_q[2]),
    .snap_data  (snap_data_q[2]),
    .cmd_valid  (cmd_valid_q[2]),
    .cmd_data   (cmd_data_q[2]),
    .coef_valid (coef_valid_q[2]),
    .coef_sel   (coef_sel_q[2]),
    .coef_data  (coef_data_q[2]),
    .coef_exp   (coef_exp_q[2]),
    .part_valid (part_valid[2]),
    .part_data  (part_data[2]),
    .part_exp   (part_exp[2]),
    .expn_valid (expn_valid[2]),
    .expn_data  (expn_data[2])
  );

  cpe_slice u_slice3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .snap_valid (snap_valid_q[3]),
    .snap_beat  (snap_beat_q[3]),
    .snap_data  (snap_data_q[3]),
    .cmd_valid  (cmd_valid_q[3]),
    .cmd_data   (cmd_data_q[3]),
    .coef_valid (coef_valid_q[3]),
    .coef_sel   (coef_sel_q[3]),
    .coef_data  (coef_data_q[3]),
    .coef_exp   (coef_exp_q[3]),
    .part_valid (part_valid[3]),
    .part_data  (part_data[3]),
    .part_exp   (part_exp[3]),
    .expn_valid (expn_valid[3]),
    .expn_data  (expn_data[3])
  );

  // Reduction and reciprocal square root
  logic        c_valid;
  logic [1:0]  c_col;
  logic [31:0] c_data;
  logic [31:0] c_excess;
  logic [5:0]  c_user;
  logic [2:0]  c_group;

  cpe_reduce u_reduce (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_kind  (issue_kind),
    .issue_ctx   (issue_ctx),
    .issue_col   (issue_col),
    .issue_user  (issue_user),
    .issue_group (issue_group),
    .part_valid  (part_valid_q),
    .part_data   (part_data_q),
    .part_exp    (part_exp_q),
    .floor_shift (ctx_floor),
    .coef_valid  (reduce_coef_valid),
    .coef_sel    (reduce_coef_sel),
    .coef_data   (reduce_coef_data),
    .coef_exp    (reduce_coef_exp),
    .coef_root   (reduce_coef_root),
    .c_valid     (c_valid),
    .c_col       (c_col),
    .c_data      (c_data),
    .c_excess    (c_excess),
    .c_saturated (reduce_c_saturated),
    .c_user      (c_user),
    .c_group     (c_group),
    .drop_valid  (drop_valid),
    .drop_ctx    (drop_ctx),
    .drop        (drop)
  );

  // AR unit
  logic             c_valid_q;
  logic [1:0]       c_col_q;
  logic [31:0]      c_data_q;
  logic [31:0]      c_excess_q;
  logic [5:0]       c_user_q;
  logic [2:0]       c_group_q;
  logic             tap_load_valid;
  logic [5:0]       tap_load_user;
  logic [3:0][31:0] tap_load_taps;
  logic             tap_load_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_col_q <= c_col;
    c_data_q <= c_data;
    c_excess_q <= c_excess;
    c_user_q <= c_user;
    c_group_q <= c_group;
  end

  // MGS coefficients for the history rotation
  logic        mgs_valid_q;
  logic        mgs_root_q;
  logic        mgs_ctx_q;
  logic [1:0]  mgs_col_q;
  logic [31:0] mgs_data_q;
  logic [7:0]  mgs_exp_q;
  logic        mgs_capture;
  logic        clk_mgs;

  assign mgs_capture = reduce_coef_valid & reduce_coef_sel[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      mgs_valid_q <= 1'b0;
    end else begin
      mgs_valid_q <= mgs_capture;
    end
  end

  cpe_clock_gate u_gate_mgs (.clk(clk), .en(mgs_capture | rst), .test_en(scan_en), .gclk(clk_mgs));

  always_ff @(posedge clk_mgs) begin
    mgs_root_q <= reduce_coef_root;
    mgs_ctx_q <= reduce_coef_sel[2];
    mgs_col_q <= reduce_coef_sel[1:0];
    mgs_data_q <= reduce_coef_data;
    mgs_exp_q <= reduce_coef_exp;
  end

  cpe_ar_unit u_ar (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .init_start     (ar_init_start),
    .init_done      (ar_init_done),
    .c_valid        (c_valid_q),
    .c_col          (c_col_q),
    .c_data         (c_data_q),
    .c_excess       (c_excess_q),
    .c_user         (c_user_q),
    .c_group        (c_group_q),
    .p_valid        (p_valid),
    .p_data         (p_data),
    .tap_load_valid (tap_load_valid),
    .tap_load_user  (tap_load_user),
    .tap_load_taps  (tap_load_taps),
    .tap_load_ready (tap_load_ready),
    .mgs_valid      (mgs_valid_q),
    .mgs_root       (mgs_root_q),
    .mgs_ctx        (mgs_ctx_q),
    .mgs_col        (mgs_col_q),
    .mgs_data       (mgs_data_q),
    .mgs_exp        (mgs_exp_q),
    .rotate_request (rotate_request),
    .rotate_user    (rotate_user),
    .rotate_mu      (rotate_mu),
    .rotate_groups  (rotate_groups),
    .rotate_mask    (rotate_mask),
    .rotation_hold  (rotation_hold),
    .rotation_busy  (rotation_busy),
    .rotation_user  (rotation_user)
  );

  // Prediction output
  cpe_pred_out u_pred_out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .expn_valid (expn_valid_q[0]),
    .expn_data  (expn_data_q),
    .meta_valid (meta_valid),
    .meta_user  (meta_user),
    .meta_group (meta_group),
    .space      (space),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .pred_user  (pred_user),
    .pred_group (pred_group),
    .pred_last  (pred_last)
  );

  // Core registers and the crossing to the ring
  logic        core_req;
  logic        core_req_write;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_ack;
  logic        core_ack_error;
  logic [31:0] core_ack_rdata;
  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_ack;
  logic        ring_ack_error;
  logic [31:0] ring_ack_rdata;
  logic        ring_core_ready;
  logic        ring_defaults_pending;
  logic        ring_defaults_taken;

  cpe_core_regs u_core_regs (
    .clk             (clk),
    .rst             (rst),
    .req             (core_req),
    .req_write       (core_req_write),
    .req_addr        (core_req_addr),
    .req_wdata       (core_req_wdata),
    .ack             (core_ack),
    .ack_error       (core_ack_error),
    .ack_rdata       (core_ack_rdata),
    .core_ready      (core_ready),
    .mu_base         (mu_base),
    .floor_shift     (floor_shift),
    .count_accepted  (count_accepted),
    .count_malformed (count_malformed),
    .count_commit    (count_commit),
    .count_drop      (count_drop),
    .tap_load_valid  (tap_load_valid),
    .tap_load_user   (tap_load_user),
    .tap_load_taps   (tap_load_taps),
    .tap_load_ready  (tap_load_ready)
  );

  cpe_ring_crossing u_crossing (
    .ring_clk        (ring_clk),
    .clk             (clk),
    .rst             (rst),
    .ring_req        (ring_req),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_ack        (ring_ack),
    .ring_ack_error  (ring_ack_error),
    .ring_ack_rdata  (ring_ack_rdata),
    .ring_core_ready (ring_core_ready),
    .ring_defaults_taken   (ring_defaults_taken),
    .ring_defaults_pending (ring_defaults_pending),
    .core_req        (core_req),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_ack        (core_ack),
    .core_ack_error  (core_ack_error),
    .core_ack_rdata  (core_ack_rdata),
    .core_ready      (core_ready),
    .core_defaults_pending (defaults_pending),
    .core_defaults_taken   (defaults_taken)
  );

  cpe_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .req             (ring_req),
    .req_write       (ring_req_write),
    .req_addr        (ring_req_addr),
    .req_wdata       (ring_req_wdata),
    .ack             (ring_ack),
    .ack_error       (ring_ack_error),
    .ack_rdata       (ring_ack_rdata),
    .core_ready_sync (ring_core_ready),
    .core_rst        (core_rst_ring),
    .defaults_pending_sync (ring_defaults_pending),
    .defaults_taken  (ring_defaults_taken)
  );

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The four slices return partials and expansion beats in lockstep
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (expn_valid_q == {4{expn_valid_q[0]}})
        else $error("expansion beats of the slices out of step");
    end
  end

endmodule
