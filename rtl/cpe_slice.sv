// Antenna slice: 16 antennas of the channel prediction engine
//
// The slice executes one command word a cycle from the sequencer, with a lane
// operation, a working-store port operation and a basis commit in each. Every
// operation has a fixed latency counted from the command's input register: the
// basis store and working store are accessed in cycle 0, lanes read their
// contexts and coefficients in cycle 1 and multiply in cycles 3 and 4, and
// partials, spills, updates and expansion beats complete in cycles 7 to 11.
// At four lanes every lane operation takes two cycles: the second antenna pair
// of each lane follows the first one cycle behind, and the slice-wide stages
// from the partial on move one cycle later. Every port meets a register with
// no logic in between.
module cpe_slice
  import cpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  input  logic                 snap_valid,
  input  logic [2:0]           snap_beat,
  input  logic [127:0]         snap_data,
  input  logic                 cmd_valid,
  input  logic [CMD_WIDTH-1:0] cmd_data,
  input  logic                 coef_valid,
  input  logic [3:0]           coef_sel,
  input  logic [31:0]          coef_data,
  input  logic [7:0]           coef_exp,
  output logic                 part_valid,
  output logic [79:0]          part_data,
  output logic [7:0]           part_exp,
  output logic                 expn_valid,
  output logic [127:0]         expn_data
);

  // Scan chains are stitched in the layout flow, which replaces this connection.
  assign scan_out = scan_in;

  // Input registers
  logic                 reset;
  logic                 snap_valid_q;
  logic [2:0]           snap_beat_q;
  logic [127:0]         snap_data_q;
  logic                 cmd_valid_q;
  logic [CMD_WIDTH-1:0] cmd_data_q;
  logic                 coef_valid_q;
  logic [3:0]           coef_sel_q;
  logic [31:0]          coef_data_q;
  logic [7:0]           coef_exp_q;

  always_ff @(posedge clk) begin
    reset <= rst;
    snap_valid_q <= snap_valid;
    snap_beat_q <= snap_beat;
    snap_data_q <= snap_data;
    cmd_valid_q <= cmd_valid;
    cmd_data_q <= cmd_data;
    coef_valid_q <= coef_valid;
    coef_sel_q <= coef_sel;
    coef_data_q <= coef_data;
    coef_exp_q <= coef_exp;
  end

  // Cycle 0: command decode
  // The word's spare bit has no use in the slice.
  /* verilator lint_off UNUSEDSIGNAL */
  slice_cmd_t command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       command_valid;
  lane_op_t   op0;
  port_op_t   port_op0;
  logic       commit0;
  logic       hshift0;

  assign command = slice_cmd_t'(cmd_data_q);
  assign command_valid = cmd_valid_q & ~reset;
  assign op0 = command_valid ? command.lop : LOP_NOP;
  assign port_op0 = command_valid ? command.pop : POP_NONE;
  assign commit0 = command_valid & command.commit;
  assign hshift0 = command_valid & command.hshift;

  // Sizes, and the stages of the slice-wide norm shift and of the rounding
  localparam int PHASES = SLOT_CYCLES;
  localparam int MASK = 5 + SLOT_CYCLES;
  localparam int ROUND = 6 + SLOT_CYCLES;
  localparam int LANE_BITS = 32 * LANE_ANTENNAS;
  localparam int HALF_LANES = LANES / 2;

  // Lane operation pipeline, cycles 1 to ROUND
  lane_op_t   op [1:ROUND];
  logic [1:0] col [1:ROUND];
  logic       ctx [1:ROUND];
  logic       first [1:1+PHASES];
  logic       last [1:MASK];
  logic [4:0] mu [1:1+PHASES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 1; s <= ROUND; s++) begin
        op[s] <= LOP_NOP;
      end
    end else begin
      op[1] <= op0;
      for (int s = 2; s <= ROUND; s++) begin
        op[s] <= op[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    col[1] <= command.col;
    ctx[1] <= command.ctx;
    first[1] <= command.first;
    last[1] <= command.last;
    mu[1] <= command.mu;
    for (int s = 2; s <= ROUND; s++) begin
      col[s] <= col[s-1];
    end
    for (int s = 2; s <= ROUND; s++) begin
      ctx[s] <= ctx[s-1];
    end
    for (int s = 2; s <= 1 + PHASES; s++) begin
      first[s] <= first[s-1];
      mu[s] <= mu[s-1];
    end
    for (int s = 2; s <= MASK; s++) begin
      last[s] <= last[s-1];
    end
  end

  // Port operation pipeline, cycles 1 and 2
  port_op_t   port_op [1:2];
  logic       port_half [1:2];
  logic [2:0] port_column [1:2];
  logic [5:0] port_entry [1:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      port_op[1] <= POP_NONE;
      port_op[2] <= POP_NONE;
    end else begin
      port_op[1] <= port_op0;
      port_op[2] <= port_op[1];
    end
  end

  always_ff @(posedge clk) begin
    port_half[1] <= command.half;
    port_column[1] <= {command.psel, command.pcol};
    port_entry[1] <= command.waddr[6:1];
    port_half[2] <= port_half[1];
    port_column[2] <= port_column[1];
    port_entry[2] <= port_entry[1];
  end

  // Operation classes
  function automatic logic uses_multiplier(input lane_op_t lane_op);
    case (lane_op)
      LOP_PROJ, LOP_ACC, LOP_EXP, LOP_NORM_R, LOP_NORM_S, LOP_PROJ_R, LOP_PROJ_U: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic gives_partial(input lane_op_t lane_op);
    return (lane_op == LOP_PROJ) | (lane_op == LOP_NORM_R) | (lane_op == LOP_PROJ_R);
  endfunction

  function automatic logic updates_column(input lane_op_t lane_op);
    return (lane_op == LOP_NORM_S) | (lane_op == LOP_PROJ_U);
  endfunction

  function automatic logic spills(input lane_op_t lane_op, input logic is_last);
    return ((lane_op == LOP_ACC) & is_last) | (lane_op == LOP_SPILL);
  endfunction

  // Per-phase stages 1 to 5
  // At four lanes phase 1 of the operation in stage s+1 uses the MAC units in
  // stage s, which the two-cycle lane operation leaves free.
  lane_op_t   group_op [1:5];
  logic       group_phase [1:5];
  logic [1:0] group_col [1:5];
  logic       group_ctx [1:5];
  logic       group_first;
  logic [4:0] group_mu;

  if (PHASES == 1) begin : g_one_phase
    for (genvar s = 1; s <= 5; s++) begin : g_stage
      assign group_op[s] = op[s];
      assign group_phase[s] = 1'b0;
      assign group_col[s] = col[s];
      assign group_ctx[s] = ctx[s];
    end
    assign group_first = first[2];
    assign group_mu = mu[2];
  end else begin : g_two_phases
    for (genvar s = 1; s <= 5; s++) begin : g_stage
      assign group_phase[s] = uses_multiplier(op[s+1]);
      assign group_op[s] = group_phase[s] ? op[s+1] : op[s];
      assign group_col[s] = group_phase[s] ? col[s+1] : col[s];
      assign group_ctx[s] = group_phase[s] ? ctx[s+1] : ctx[s];
    end
    assign group_first = group_phase[2] ? first[3] : first[2];
    assign group_mu = group_phase[2] ? mu[3] : mu[2];
  end

  // Snapshot buffers
  logic [255:0] snapshot_word;

  cpe_snap_buffer u_snap_buffer (
    .clk         (clk),
    .rst         (reset),
    .scan_en     (scan_en),
    .beat_valid  (snap_valid_q),
    .beat_index  (snap_beat_q),
    .beat_data   (snap_data_q),
    .read_buffer (command.psel),
    .read_half   (command.half),
    .read_data   (snapshot_word)
  );

  // Working store (cycle 0 access)
  logic [511:0] spill_lanes;
  logic [63:0]  spill_data [8];
  logic [255:0] spill_word;
  logic [255:0] work_wdata;
  logic [255:0] work_rdata;
  logic         work_write;

  assign spill_word = command.half ? {spill_data[7], spill_data[6], spill_data[5], spill_data[4]}
                                   : {spill_data[3], spill_data[2], spill_data[1], spill_data[0]};
  assign work_write = (port_op0 == POP_SNAP_WR) | (port_op0 == POP_SPILL_WR);
  assign work_wdata = (port_op0 == POP_SNAP_WR) ? snapshot_word : spill_word;

  cpe_work_store u_work_store (
    .clk     (clk),
    .enable  (port_op0 != POP_NONE),
    .write   (work_write),
    .address (command.waddr),
    .wdata   (work_wdata),
    .rdata   (work_rdata)
  );

  // Exponent table
  logic [7:0] spill_exponent;
  logic [7:0] table_exponent;

  cpe_exponent_table u_exponent_table (
    .clk         (clk),
    .rst         (reset),
    .scan_en     (scan_en),
    .write       ((port_op0 == POP_SPILL_WR) & ~command.half),
    .write_entry (command.waddr[6:1]),
    .write_data  (spill_exponent),
    .read_entry  (port_entry[2]),
    .read_data   (table_exponent)
  );

  // Basis store (cycle 0 access)
  logic [511:0] commit_lanes;
  logic [511:0] basis_lanes;
  logic [63:0]  commit_data [8];
  logic [63:0]  basis_rdata [8];
  logic         basis_read;

  // SRAM s holds antennas 2s and 2s+1, lane l antennas LANE_ANTENNAS*l and up
  for (genvar s = 0; s < 8; s++) begin : g_sram_word
    assign commit_data[s] = commit_lanes[64*s +: 64];
    assign spill_data[s] = spill_lanes[64*s +: 64];
    assign basis_lanes[64*s +: 64] = basis_rdata[s];
  end

  assign basis_read = (op0 == LOP_PROJ) | (op0 == LOP_EXP) | ((op0 == LOP_ACC) & command.first);

  cpe_basis_store u_basis_store (
    .clk         (clk),
    .read        (basis_read),
    .commit      (commit0),
    .init_one    (op0 == LOP_INIT_ONE),
    .init_zero   (op0 == LOP_INIT_ZERO),
    .user        (command.user),
    .col         (command.col),
    .commit_col  (command.commit_col),
    .commit_data (commit_data),
    .rdata       (basis_rdata)
  );

  // Coefficients
  logic [31:0] coefficient;
  logic [7:0]  coefficient_exponent;

  cpe_coefficients u_coefficients (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (scan_en),
    .write          (coef_valid_q),
    .write_select   (coef_sel_q),
    .write_data     (coef_data_q),
    .write_exponent (coef_exp_q),
    .op             (op[1]),
    .ctx            (ctx[1]),
    .col            (col[1]),
    .selected       (coefficient),
    .mgs_exponent   (coefficient_exponent)
  );

  // Context exponents and update shifts
  logic [7:0]  part_exponent_2;
  logic [4:0]  a_shift;
  logic [4:0]  b_shift;
  logic        scale_round;
  logic [4:0]  round_shift;

  cpe_mgs_exponent u_mgs_exponent (
    .clk                  (clk),
    .rst                  (reset),
    .op_read              (op[1]),
    .a_shift_load         ((PHASES == 1) | uses_multiplier(op[2])),
    .b_shift_load         ((PHASES == 1) | uses_multiplier(op[4])),
    .ctx_read             (ctx[1]),
    .col_read             (col[1]),
    .coefficient_exponent (coefficient_exponent),
    .load                 (port_op[2] == POP_WLOAD),
    .load_column          (port_column[2]),
    .load_exponent        (table_exponent),
    .part_exponent        (part_exponent_2),
    .a_shift              (a_shift),
    .b_shift              (b_shift),
    .scale_round          (scale_round),
    .update               (updates_column(op[ROUND])),
    .update_is_projection (op[ROUND] == LOP_PROJ_U),
    .update_column        ({ctx[ROUND], col[ROUND]}),
    .update_shift         (round_shift)
  );

  // Lane controls
  logic       preselect_load;
  logic [1:0] x_source;
  logic [1:0] y_source;
  logic [3:0] first_load;
  logic [3:0] accumulate;
  logic [7:0] wload_column;
  logic [7:0] context_update;
  logic [1:0] pivot_update;
  logic       spill_before_mask;
  logic       spill_mask;
  logic       spill_round;

  // operand sources: 0 column, 1 pivot, 2 coefficient (x) or H_proj (y), 3 H_acc (y)
  assign preselect_load = uses_multiplier(op[1]);

  always_comb begin
    case (op[1])
      LOP_NORM_R: x_source = 2'd0;
      LOP_PROJ_R: x_source = 2'd1;
      default: x_source = 2'd2;
    endcase
    case (op[1])
      LOP_PROJ: y_source = 2'd2;
      LOP_ACC: y_source = 2'd3;
      LOP_PROJ_U: y_source = 2'd1;
      default: y_source = 2'd0;
    endcase
  end

  for (genvar k = 0; k < 4; k++) begin : g_column_enable
    assign first_load[k] = (group_op[2] == LOP_ACC) & group_first & (group_col[2] == 2'(k));
    assign accumulate[k] = (group_op[5] == LOP_ACC) & (group_col[5] == 2'(k));
  end

  for (genvar i = 0; i < 8; i++) begin : g_context_enable
    assign wload_column[i] = (port_op[2] == POP_WLOAD) & (port_column[2] == 3'(i));
    assign context_update[i] = updates_column(op[ROUND]) & ({ctx[ROUND], col[ROUND]} == 3'(i));
  end

  for (genvar c = 0; c < 2; c++) begin : g_pivot_enable
    assign pivot_update[c] = (op[ROUND] == LOP_NORM_S) & (ctx[ROUND] == 1'(c));
  end

  assign spill_before_mask = spills(op[MASK-1], last[MASK-1]);
  assign spill_mask = spills(op[MASK], last[MASK]);

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_round <= 1'b0;
    end else begin
      spill_round <= spill_mask;
    end
  end

  // Lanes
  logic signed [31:0] product_re [2*LANES];
  logic signed [31:0] product_im [2*LANES];
  logic [38:0]        lane_round_mask [LANES];
  logic [511:0]       beat_lanes;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic               half_match;
    logic signed [31:0] lane_product_re [2];
    logic signed [31:0] lane_product_im [2];

    assign half_match = (port_half[2] == 1'(l / HALF_LANES));
    assign product_re[2*l] = lane_product_re[0];
    assign product_re[2*l+1] = lane_product_re[1];
    assign product_im[2*l] = lane_product_im[0];
    assign product_im[2*l+1] = lane_product_im[1];

    cpe_lane u_lane (
      .clk             (clk),
      .rst             (reset),
      .scan_en         (scan_en),
      .commit_ctx      (command.commit_ctx),
      .commit_col      (command.commit_col),
      .commit_data     (commit_lanes[LANE_BITS*l +: LANE_BITS]),
      .hshift          (hshift0),
      .preselect_load  (preselect_load),
      .read_ctx        (group_ctx[1]),
      .read_col        (group_col[1]),
      .read_phase      (group_phase[1]),
      .coefficient     (coefficient),
      .x_source        (x_source),
      .y_source        (y_source),
      .x_from_basis    (group_op[1] == LOP_PROJ),
      .y_from_basis    (group_op[1] == LOP_EXP),
      .conjugate       ((group_op[1] == LOP_PROJ) | (group_op[1] == LOP_ACC) | (group_op[1] == LOP_NORM_R) | (group_op[1] == LOP_PROJ_R)),
      .m_load          (group_op[1] == LOP_PROJ_U),
      .basis_rdata     (basis_lanes[LANE_BITS*l +: LANE_BITS]),
      .work_rdata      (work_rdata[LANE_BITS*(l%HALF_LANES) +: LANE_BITS]),
      .hnext_load      ((port_op[2] == POP_H_RD) & half_match),
      .context_load    (wload_column & {8{half_match}}),
      .operand_load    (uses_multiplier(group_op[2])),
      .operand_phase   (group_phase[2]),
      .first_load      (first_load),
      .mu              (group_mu),
      .multiply_load   (uses_multiplier(group_op[3])),
      .a_load          (group_op[3] == LOP_PROJ_U),
      .a_phase         (group_phase[3]),
      .a_shift         (a_shift),
      .product_load    (uses_multiplier(group_op[4])),
      .accumulate_phase (group_phase[5]),
      .accumulate_col  (group_col[5]),
      .accumulate      (accumulate),
      .expand          (group_op[5] == LOP_EXP),
      .expand_first    (group_col[5] == 2'd0),
      .t_load          (updates_column(group_op[5])),
      .t_subtract      (group_op[5] == LOP_PROJ_U),
      .b_shift         (b_shift),
      .product_re      (lane_product_re),
      .product_im      (lane_product_im),
      .spill_select_next (spill_before_mask),
      .spill_col_next  (col[MASK-1]),
      .round_load      (spill_mask | updates_column(op[MASK])),
      .round_mask      (lane_round_mask[l]),
      .beat_load       ((op[MASK] == LOP_EXP) & (col[MASK] == 2'd3)),
      .beat_data       (beat_lanes[LANE_BITS*l +: LANE_BITS]),
      .round_shift     (round_shift),
      .spill_load      (spill_round),
      .spill_data      (spill_lanes[LANE_BITS*l +: LANE_BITS]),
      .context_update  (context_update),
      .pivot_update    (pivot_update)
    );
  end

  // Cycle 6 (7): norm shift over the slice, for a spill (e) or an update (f')
  logic [38:0] round_mask;
  logic [4:0]  norm_shift;

  always_comb begin
    round_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      round_mask = round_mask | lane_round_mask[l];
    end
  end

  cpe_norm_shift #(.WIDTH(39)) u_norm_shift (
    .mask  (round_mask),
    .shift (norm_shift)
  );

  always_ff @(posedge clk) begin
    if (op[MASK] == LOP_NORM_S) begin
      round_shift <= {4'd0, scale_round};
    end else begin
      round_shift <= norm_shift;
    end
  end

  // Spill exponent, in the spill register from cycle LAT_SPILL
  always_ff @(posedge clk) begin
    if (spill_round) begin
      spill_exponent <= {3'd0, round_shift};
    end
  end

  // Partial sum
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  cpe_lane_tree u_lane_tree (
    .clk         (clk),
    .rst         (reset),
    .scan_en     (scan_en),
    .load        (gives_partial(group_op[5])),
    .hold_load   (gives_partial(op[MASK-1])),
    .product_re  (product_re),
    .product_im  (product_im),
    .sum_re      (sum_re),
    .sum_im      (sum_im)
  );

  // Partial exponent, cycles 3 to MASK
  logic [7:0] part_exponent_delay [3:MASK];

  always_ff @(posedge clk) begin
    part_exponent_delay[3] <= part_exponent_2;
    for (int s = 4; s <= MASK; s++) begin
      part_exponent_delay[s] <= part_exponent_delay[s-1];
    end
  end

  // Partial output register (cycle LAT_PART)
  logic part_load;
  logic clk_part;

  assign part_load = gives_partial(op[MASK]);

  cpe_clock_gate u_gate_part (.clk(clk), .en(part_load | reset), .test_en(scan_en), .gclk(clk_part));

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= part_load;
    end
  end

  always_ff @(posedge clk_part) begin
    part_data <= {sum_im, sum_re};
    part_exp <= part_exponent_delay[MASK];
  end

  // Expansion beats (cycles LAT_EXPN to LAT_EXPN+3)
  logic       beat_first;
  logic [2:0] beat_follow;
  logic       beat_any;
  logic [1:0] beat_index;
  logic       clk_expn;

  assign beat_first = (op[ROUND] == LOP_EXP) & (col[ROUND] == 2'd3);
  assign beat_any = beat_first | (|beat_follow);

  always_comb begin
    if (beat_follow[2]) begin
      beat_index = 2'd3;
    end else if (beat_follow[1]) begin
      beat_index = 2'd2;
    end else if (beat_follow[0]) begin
      beat_index = 2'd1;
    end else begin
      beat_index = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_follow <= 3'd0;
      expn_valid <= 1'b0;
    end else begin
      beat_follow <= {beat_follow[1:0], beat_first};
      expn_valid <= beat_any;
    end
  end

  cpe_clock_gate u_gate_expn (.clk(clk), .en(beat_any | reset), .test_en(scan_en), .gclk(clk_expn));

  always_ff @(posedge clk_expn) begin
    expn_data <= beat_lanes[128*beat_index +: 128];
  end

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      // a commit may not share the basis store with a lane operation
      assert (!(commit0 && (basis_read || op0 == LOP_INIT_ONE || op0 == LOP_INIT_ZERO)));
      // column updates at least two cycles apart (m and A are held one extra cycle)
      assert (!(updates_column(op[4]) && updates_column(op[5])));
      // at four lanes a lane operation is followed by a cycle without one
      assert (!(PHASES == 2 && uses_multiplier(op[1]) && (uses_multiplier(op0) || op0 == LOP_SPILL)));
      assert (!(PHASES == 2 && op[1] == LOP_SPILL && (uses_multiplier(op0) || op0 == LOP_SPILL)));
      // expansion beats of two predictions never overlap
      assert (!(beat_first && (|beat_follow)));
    end
  end

endmodule
