// One MGS context: a spilled epoch from load to commit or drop
//
// The context loads its four working columns from the oldest spill queue
// entry, each column as soon as it has been spilled, and meanwhile steps in
// order through the thirteen reduction operations of right-looking MGS (the
// norm of column 0, the "before" norms of columns 1 to 3, then the projection
// and normalization rounds). An operation waits until the columns it reads
// are loaded and rewritten by earlier updates; the scheduler places its update
// at a fixed cycle offset. Once the floor test of column 3 has passed, the
// columns are committed one per MGS slot, column 3 last.
module cpe_mgs_context
  import cpe_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       tick,

  // start of a load
  input  logic       start,
  input  logic [2:0] start_entry,
  input  logic [5:0] start_user,
  input  logic [3:0] start_floor,
  input  logic [4:0] start_mu,
  input  logic [GROUPS-1:0] start_groups,
  input  logic [GROUPS-1:0] start_mask,
  input  logic [3:0] spilled,

  output logic       busy,
  output logic       loading,
  output logic [5:0] user,
  output logic [3:0] floor_shift,
  output logic [4:0] mu,
  output logic [GROUPS-1:0] groups,
  output logic [GROUPS-1:0] mask,

  // working-store loads, one a tick
  output logic       load_valid,
  output logic [1:0] load_col,
  output logic       load_half,
  output logic [6:0] load_addr,
  output logic       load_done,

  // reduction operation wanted this tick
  output logic       op_valid,
  output mgs_op_t    op_kind,
  output logic [1:0] op_col,
  input  logic       op_grant,

  // commit wanted this tick
  output logic       commit_valid,
  output logic [1:0] commit_col,
  input  logic       commit_grant,

  // norm-floor result of this context
  input  logic       result,
  input  logic       drop,

  // history rotation, requested once column 3 passes its floor test
  output logic       rotate_request,

  output logic       finish_commit,
  output logic       finish_drop
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    RUN    = 2'd1,
    COMMIT = 2'd2
  } state_t;

  state_t     state;
  logic [2:0] entry;
  logic [3:0] load_count;
  logic [3:0] loaded;
  logic [3:0] step;
  logic [4:0] ready [4];
  logic       floor_passed;
  logic [1:0] commit_count;

  // Program of reduction operations
  logic [1:0] pivot;

  always_comb begin
    op_kind = MGS_NORM_AFTER;
    op_col = 2'd0;
    pivot = 2'd0;
    case (step)
      4'd0: begin op_kind = MGS_NORM_AFTER; op_col = 2'd0; end
      4'd1: begin op_kind = MGS_NORM_PRE;   op_col = 2'd1; end
      4'd2: begin op_kind = MGS_NORM_PRE;   op_col = 2'd2; end
      4'd3: begin op_kind = MGS_NORM_PRE;   op_col = 2'd3; end
      4'd4: begin op_kind = MGS_PROJ;       op_col = 2'd1; pivot = 2'd0; end
      4'd5: begin op_kind = MGS_PROJ;       op_col = 2'd2; pivot = 2'd0; end
      4'd6: begin op_kind = MGS_PROJ;       op_col = 2'd3; pivot = 2'd0; end
      4'd7: begin op_kind = MGS_NORM_AFTER; op_col = 2'd1; end
      4'd8: begin op_kind = MGS_PROJ;       op_col = 2'd2; pivot = 2'd1; end
      4'd9: begin op_kind = MGS_PROJ;       op_col = 2'd3; pivot = 2'd1; end
      4'd10: begin op_kind = MGS_NORM_AFTER; op_col = 2'd2; end
      4'd11: begin op_kind = MGS_PROJ;       op_col = 2'd3; pivot = 2'd2; end
      default: begin op_kind = MGS_NORM_AFTER; op_col = 2'd3; end
    endcase
  end

  // An operation may go once the columns it reads are loaded and written back.
  // A column's count reaches 1 when lane operations see its last update and 0
  // when commits do.
  logic col_free;
  logic pivot_free;

  assign col_free = loaded[op_col] & (ready[op_col] <= 5'd1);
  assign pivot_free = loaded[pivot] & (ready[pivot] <= 5'd1);
  assign op_valid = (state == RUN) & col_free & ((op_kind != MGS_PROJ) | pivot_free);

  // Columns 0 to 2 are final once column 3 has passed its floor test, and
  // column 3 once its scale is seen by commits.
  assign commit_valid = (state == COMMIT) & floor_passed & ((commit_count != 2'd3) | (ready[3] == 5'd0));
  assign commit_col = commit_count;

  // Loads, each column after its spill
  assign loading = (state != IDLE) & (load_count != 4'd8);
  assign load_col = load_count[2:1];
  assign load_half = load_count[0];
  assign load_valid = loading & tick & spilled[load_col];
  assign load_addr = SPILL_BASE + {1'b0, entry, load_count[2:0]};
  assign load_done = load_valid & (load_count == 4'd7);

  assign busy = (state != IDLE);

  assign rotate_request = (state == COMMIT) & result & ~drop & ~floor_passed;
  assign finish_commit = commit_grant & (commit_count == 2'd3);
  assign finish_drop = result & drop & (state != IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      load_count <= '0;
      loaded <= '0;
      step <= '0;
      floor_passed <= 1'b0;
      commit_count <= '0;
      for (int c = 0; c < 4; c++) begin
        ready[c] <= '0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            load_count <= '0;
            loaded <= '0;
            step <= '0;
          end
        end

        RUN: begin
          if (op_grant) begin
            step <= step + 4'd1;
            if (step == 4'd12) begin
              state <= COMMIT;
              floor_passed <= 1'b0;
              commit_count <= '0;
            end
          end
        end

        COMMIT: begin
          if (result && !drop) begin
            floor_passed <= 1'b1;
          end
          if (commit_grant) begin
            commit_count <= commit_count + 2'd1;
            if (commit_count == 2'd3) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (load_valid) begin
        load_count <= load_count + 4'd1;
        if (load_half) begin
          loaded[load_col] <= 1'b1;
        end
      end

      if (finish_drop) begin
        state <= IDLE;
        load_count <= 4'd8;
      end

      // Column readiness in cycles, from the grant of the reduction
      // operation to the cycle after its update is seen by lane operations
      for (int c = 0; c < 4; c++) begin
        if (op_grant && op_col == 2'(c) && op_kind == MGS_NORM_AFTER) begin
          ready[c] <= 5'(MGS_SCALE_CYCLES + LAT_UPDATE);
        end else if (op_grant && op_col == 2'(c) && op_kind == MGS_PROJ) begin
          ready[c] <= 5'(MGS_UPDATE_CYCLES + LAT_UPDATE);
        end else if (ready[c] != 5'd0) begin
          ready[c] <= ready[c] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      entry <= start_entry;
      user <= start_user;
      floor_shift <= start_floor;
      mu <= start_mu;
      groups <= start_groups;
      mask <= start_mask;
    end
  end

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!op_grant || (tick && op_valid))
        else $error("MGS operation granted out of turn");
      assert (!commit_grant || (tick && commit_valid))
        else $error("MGS commit granted out of turn");
    end
  end

endmodule
