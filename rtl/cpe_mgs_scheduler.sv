// MGS scheduling of two contexts in the frame's MGS slots
//
// Each MGS slot carries one lane operation. A reduction operation (NORM_R or
// PROJ_R) is issued only if its coefficient returns in an MGS slot that is
// still free, and that slot is then reserved for its update (NORM_S
// MGS_SCALE_CYCLES later, PROJ_U MGS_UPDATE_CYCLES later), so every step runs
// at its minimum latency. Free slots go to the older context first and then to
// the younger, which interleaves the two users' rounds. Commits ride in the
// same commands.
module cpe_mgs_scheduler
  import cpe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              tick,
  input  logic                              update_slot,
  input  logic                              scale_slot,

  // spill queue head
  input  logic                              head_valid,
  input  logic [3:0]                        head_spilled,
  input  logic [2:0]                        head_index,
  input  logic [5:0]                        head_user,
  input  logic [3:0]                        head_floor,
  input  logic [4:0]                        head_mu,
  input  logic [GROUPS-1:0]                 head_groups,
  input  logic [GROUPS-1:0]                 head_mask,
  output logic                              head_pop,

  // norm-floor results
  input  logic                              drop_valid,
  input  logic                              drop_ctx,
  input  logic                              drop,

  // snapshots between projection and expansion
  input  logic [7:0]                        window_valid,
  input  logic [7:0][5:0]                   window_user,

  // command fields for this MGS slot
  output logic                              op_valid,
  output lane_op_t                          op_lop,
  output logic                              op_ctx,
  output logic [1:0]                        op_col,
  output logic                              tag_valid,
  output reduce_kind_t                      tag_kind,

  output logic                              commit,
  output logic                              commit_ctx,
  output logic [1:0]                        commit_col,
  output logic [5:0]                        commit_user,

  output logic                              load_valid,
  output logic                              load_ctx,
  output logic [1:0]                        load_col,
  output logic                              load_half,
  output logic [6:0]                        load_addr,

  // contexts
  output logic [1:0]                        ctx_busy,
  output logic [1:0][5:0]                   ctx_user,
  output logic [1:0][3:0]                   ctx_floor,
  output logic [1:0][4:0]                   ctx_mu,
  output logic [1:0][GROUPS-1:0]            ctx_groups,
  output logic [1:0][GROUPS-1:0]            ctx_mask,

  // history rotation: a request once an update passes its last floor test,
  // and contexts whose coefficients the rotation still reads
  output logic [1:0]                        rotate_request,
  input  logic [1:0]                        rotation_hold,

  output logic                              finish_commit,
  output logic                              finish_drop,
  output logic [5:0]                        finish_user
);

  localparam int RESERVE_CYCLES = MGS_SCALE_CYCLES + 1;

  typedef struct packed {
    logic       valid;
    logic       scale;
    logic       ctx;
    logic [1:0] col;
  } reservation_t;

  // Contexts
  logic [1:0]       start;
  logic [1:0]       loading;
  logic [1:0]       load_each;
  logic [1:0][1:0]  load_col_each;
  logic [1:0]       load_half_each;
  logic [1:0][6:0]  load_addr_each;
  logic [1:0]       load_done;
  logic [1:0]       want_op;
  mgs_op_t          want_kind [2];
  logic [1:0][1:0]  want_col;
  logic [1:0]       grant_op;
  logic [1:0]       want_commit;
  logic [1:0][1:0]  want_commit_col;
  logic [1:0]       grant_commit;
  logic [1:0]       result_each;
  logic [1:0]       done_commit;
  logic [1:0]       done_drop;

  for (genvar c = 0; c < 2; c++) begin : g_context
    cpe_mgs_context u_context (
      .clk           (clk),
      .rst           (rst),
      .tick          (tick),
      .start         (start[c]),
      .start_entry   (head_index),
      .start_user    (head_user),
      .start_floor   (head_floor),
      .start_mu      (head_mu),
      .start_groups  (head_groups),
      .start_mask    (head_mask),
      .spilled       (head_spilled),
      .busy          (ctx_busy[c]),
      .loading       (loading[c]),
      .user          (ctx_user[c]),
      .floor_shift   (ctx_floor[c]),
      .mu            (ctx_mu[c]),
      .groups        (ctx_groups[c]),
      .mask          (ctx_mask[c]),
      .load_valid    (load_each[c]),
      .load_col      (load_col_each[c]),
      .load_half     (load_half_each[c]),
      .load_addr     (load_addr_each[c]),
      .load_done     (load_done[c]),
      .op_valid      (want_op[c]),
      .op_kind       (want_kind[c]),
      .op_col        (want_col[c]),
      .op_grant      (grant_op[c]),
      .commit_valid  (want_commit[c]),
      .commit_col    (want_commit_col[c]),
      .commit_grant  (grant_commit[c]),
      .result        (result_each[c]),
      .drop          (drop),
      .rotate_request (rotate_request[c]),
      .finish_commit (done_commit[c]),
      .finish_drop   (done_drop[c])
    );

    assign result_each[c] = drop_valid & (drop_ctx == c[0]);
  end

  // Start a load when the port is free, into an idle context whose last
  // update's coefficients the history rotation has finished with
  logic       older;
  logic [1:0] available;

  assign available = ~ctx_busy & ~rotation_hold;

  always_comb begin
    start = '0;
    if (head_valid && head_spilled[0] && loading == 2'b00) begin
      if (available[0]) begin
        start[0] = 1'b1;
      end else if (available[1]) begin
        start[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older <= 1'b0;
    end else if (start[0] && !ctx_busy[1]) begin
      older <= 1'b0;
    end else if (start[1] && !ctx_busy[0]) begin
      older <= 1'b1;
    end else if (start[0]) begin
      older <= 1'b1;
    end else if (start[1]) begin
      older <= 1'b0;
    end
  end

  // The entry is freed after its last load, or when its context drops
  // before the load is over
  assign head_pop = (|load_done) | (|(done_drop & loading));

  assign load_valid = |load_each;
  assign load_ctx = load_each[1];
  assign load_col = load_col_each[load_each[1]];
  assign load_half = load_half_each[load_each[1]];
  assign load_addr = load_addr_each[load_each[1]];

  // Reservation table, one entry per coming cycle. update_slot and
  // scale_slot tell whether the cycles where a coefficient issued now would
  // return are MGS slots.
  reservation_t reserved [RESERVE_CYCLES];
  logic [1:0]   fits;
  logic         pick;
  logic         picked;

  for (genvar c = 0; c < 2; c++) begin : g_fit
    always_comb begin
      case (want_kind[c])
        MGS_NORM_AFTER: fits[c] = want_op[c] & scale_slot & ~reserved[MGS_SCALE_CYCLES].valid;
        MGS_PROJ: fits[c] = want_op[c] & update_slot & ~reserved[MGS_UPDATE_CYCLES].valid;
        default: fits[c] = want_op[c];
      endcase
    end
  end

  always_comb begin
    grant_op = '0;
    picked = 1'b0;
    pick = older;
    if (tick && !reserved[0].valid) begin
      if (fits[older]) begin
        picked = 1'b1;
        pick = older;
      end else if (fits[~older]) begin
        picked = 1'b1;
        pick = ~older;
      end
    end
    grant_op[pick] = picked;
  end

  reservation_t kept [RESERVE_CYCLES];

  // A dropped context gives back its scale slot
  always_comb begin
    for (int i = 0; i < RESERVE_CYCLES; i++) begin
      kept[i] = reserved[i];
      if (drop_valid && drop && reserved[i].ctx == drop_ctx) begin
        kept[i].valid = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < RESERVE_CYCLES; i++) begin
        reserved[i] <= '0;
      end
    end else begin
      for (int i = 0; i < RESERVE_CYCLES - 1; i++) begin
        reserved[i] <= kept[i+1];
      end
      reserved[RESERVE_CYCLES-1] <= '0;
      if (picked && want_kind[pick] == MGS_NORM_AFTER) begin
        reserved[MGS_SCALE_CYCLES-1] <= '{1'b1, 1'b1, pick, want_col[pick]};
      end else if (picked && want_kind[pick] == MGS_PROJ) begin
        reserved[MGS_UPDATE_CYCLES-1] <= '{1'b1, 1'b0, pick, want_col[pick]};
      end
    end
  end

  // Lane operation of the slot
  always_comb begin
    op_valid = 1'b0;
    op_lop = LOP_NOP;
    op_ctx = 1'b0;
    op_col = 2'd0;
    tag_valid = 1'b0;
    tag_kind = RED_NORM_PRE;
    if (tick && reserved[0].valid) begin
      op_valid = 1'b1;
      op_lop = reserved[0].scale ? LOP_NORM_S : LOP_PROJ_U;
      op_ctx = reserved[0].ctx;
      op_col = reserved[0].col;
    end else if (picked) begin
      op_valid = 1'b1;
      op_ctx = pick;
      op_col = want_col[pick];
      tag_valid = 1'b1;
      case (want_kind[pick])
        MGS_PROJ: begin
          op_lop = LOP_PROJ_R;
          tag_kind = RED_PROJ_R;
        end
        MGS_NORM_AFTER: begin
          op_lop = LOP_NORM_R;
          tag_kind = RED_NORM_AFTER;
        end
        default: begin
          op_lop = LOP_NORM_R;
          tag_kind = RED_NORM_PRE;
        end
      endcase
    end
  end

  // Commits, once no snapshot of the user is between projection and expansion
  logic [1:0] user_in_flight;
  logic       commit_pick;

  for (genvar c = 0; c < 2; c++) begin : g_flight
    logic [7:0] match;

    for (genvar w = 0; w < 8; w++) begin : g_window
      assign match[w] = window_valid[w] & (window_user[w] == ctx_user[c]);
    end

    assign user_in_flight[c] = |match;
  end

  always_comb begin
    grant_commit = '0;
    commit = 1'b0;
    commit_pick = older;
    if (tick) begin
      if (want_commit[older] && !user_in_flight[older]) begin
        commit = 1'b1;
        commit_pick = older;
      end else if (want_commit[~older] && !user_in_flight[~older]) begin
        commit = 1'b1;
        commit_pick = ~older;
      end
    end
    grant_commit[commit_pick] = commit;
  end

  assign commit_ctx = commit_pick;
  assign commit_col = want_commit_col[commit_pick];
  assign commit_user = ctx_user[commit_pick];

  // Results
  assign finish_commit = |done_commit;
  assign finish_drop = |done_drop;
  assign finish_user = (done_commit[1] | done_drop[1]) ? ctx_user[1] : ctx_user[0];

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((done_commit | done_drop) != 2'b11 && !(finish_commit && finish_drop))
        else $error("two MGS contexts finished in one cycle");
      assert (!(drop_valid && tick))
        else $error("norm-floor result in an MGS slot cycle");
      assert (!reserved[0].valid || tick)
        else $error("MGS update reserved outside an MGS slot");
      for (int i = 0; i < RESERVE_CYCLES; i++) begin
        assert (!(drop_valid && drop && reserved[i].valid && !reserved[i].scale && reserved[i].ctx == drop_ctx))
          else $error("MGS context dropped with an update outstanding");
      end
    end
  end

endmodule
