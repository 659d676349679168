// History rotation: moves a user's AR history onto its new basis after a commit
//
// The MGS coefficients of each context are kept as they pass. Once a context's
// update passes its last floor test, we rebuild Z = 8 C from the epoch's
// coefficient vectors in the history, with the saturation excess d of the
// groups whose c saturated, take its four columns through the same
// scale and update steps as the slices' working columns, and project every
// readable history slot of the user onto the resulting columns. Every step is
// a pass through the AR unit's multipliers in a cycle that no AR job needs.
// The column steps start as soon as their columns are ready, between the
// starts of later columns. Two sets of column registers let the next commit
// build its columns while the one before rotates its slots, so that the
// rotation fills the cycles in which the column steps wait on each other.
module cpe_history_rotation
  import cpe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // MGS coefficients as sent to the slices
  input  logic                        coef_valid,
  input  logic                        coef_root,
  input  logic                        coef_ctx,
  input  logic [1:0]                  coef_col,
  input  logic [31:0]                 coef_data,
  input  logic [7:0]                  coef_exp,

  // requests from the MGS contexts
  input  logic [1:0]                  request,
  input  logic [1:0][5:0]             request_user,
  input  logic [1:0][4:0]             request_mu,
  input  logic [1:0][GROUPS-1:0]      request_groups,
  input  logic [1:0][GROUPS-1:0]      request_mask,
  output logic [1:0]                  hold,
  output logic [3:0]                  busy,
  output logic [3:0][5:0]             busy_user,

  // AR unit: cycles free for an operation, for one that also reads the
  // history, and for one that ends a rotated slot; slot pointers of the user
  input  logic                        free,
  input  logic                        free_read,
  input  logic                        free_write,
  output logic [5:0]                  active_user,
  input  logic [GROUPS-1:0][1:0]      pointers,

  // history requests
  output logic                        read_valid,
  output logic [2:0]                  read_group,
  output logic [7:0]                  read_addr,
  output logic                        write_valid,
  output logic [2:0]                  write_group,
  output logic [7:0]                  write_addr,
  output logic [127:0]                write_data,
  output logic                        write_due,

  // multiplier operands, in the operand cycle; history words as read
  output logic                        operand_valid,
  input  logic [GROUPS-1:0][127:0]    history_word,
  output logic [31:0]                 operand_tap,
  output logic [3:0][31:0]            operand_x,
  output logic                        operand_first,
  output logic                        operand_diagonal,
  output logic [1:0]                  operand_column,
  output logic [4:0]                  operand_mu,

  // rotation accumulators
  input  logic signed [3:0][36:0]     accumulator_i,
  input  logic signed [3:0][36:0]     accumulator_q
);

  typedef enum logic [2:0] {
    OP_START  = 3'd0,
    OP_SCALE  = 3'd1,
    OP_SHIFT  = 3'd2,
    OP_DEDUCT = 3'd3,
    OP_ROTATE = 3'd4,
    OP_EXCESS = 3'd5
  } op_kind_t;

  typedef struct packed {
    logic       valid;
    op_kind_t   kind;
    logic       first;
    logic       bank;
    logic       ctx;
    logic [1:0] column;
    logic [1:0] element;
    logic [2:0] group;
  } operand_tag_t;

  typedef struct packed {
    logic       valid;
    op_kind_t   kind;
    logic       bank;
    logic [1:0] column;
    logic [7:0] parameter_value;
    logic [2:0] group;
    logic [1:0] slot;
  } result_tag_t;

  // sat16(rnd(x, s)) on a 16-bit value, s clamped to 31
  function automatic logic [15:0] round16(input logic signed [15:0] value, input logic [4:0] shift);
    logic signed [16:0] halves;
    halves = signed'({value, 1'b0}) >>> shift;
    return 16'((halves + 17'sd1) >>> 1);
  endfunction

  // Coefficients of each context
  logic [1:0][3:0][14:0] root;
  logic [1:0][3:0][7:0]  root_exp;
  logic [1:0][5:0][31:0] projection;
  logic [1:0][5:0][7:0]  projection_exp;
  logic [1:0][1:0]       last_root;
  logic [1:0]            root3_seen;
  logic [2:0]            pair_index;

  // projection of column j on pivot k, (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  always_comb begin
    case (last_root[coef_ctx])
      2'd0: pair_index = 3'(coef_col) - 3'd1;
      2'd1: pair_index = 3'(coef_col) + 3'd1;
      default: pair_index = 3'd5;
    endcase
  end

  for (genvar c = 0; c < 2; c++) begin : g_coefficients
    logic              clk_coef;
    logic              capture;
    logic [3:0][14:0]  kept_root;
    logic [3:0][7:0]   kept_root_exp;
    logic [5:0][31:0]  kept_projection;
    logic [5:0][7:0]   kept_projection_exp;
    logic [1:0]        kept_last_root;

    assign capture = coef_valid & (coef_ctx == c[0]);

    cpe_clock_gate u_gate (.clk(clk), .en(capture | rst), .test_en(scan_en), .gclk(clk_coef));

    always_ff @(posedge clk_coef) begin
      if (capture && coef_root) begin
        kept_root[coef_col] <= coef_data[14:0];
        kept_root_exp[coef_col] <= coef_exp;
        kept_last_root <= coef_col;
      end
      if (capture && !coef_root) begin
        kept_projection[pair_index] <= coef_data;
        kept_projection_exp[pair_index] <= coef_exp;
      end
    end

    assign root[c] = kept_root;
    assign root_exp[c] = kept_root_exp;
    assign projection[c] = kept_projection;
    assign projection_exp[c] = kept_projection_exp;
    assign last_root[c] = kept_last_root;
  end

  // Requests
  // The build side takes a request through the start and the column steps in
  // one bank of column registers, then hands the bank to the rotation side,
  // which rotates the user's slots while the next request builds in the other.
  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    LOAD  = 2'd1,
    BUILD = 2'd2,
    DONE  = 2'd3
  } phase_t;

  phase_t                   phase;
  logic [1:0]               pending;
  logic [1:0][5:0]          pending_user;
  logic [1:0][4:0]          pending_mu;
  logic [1:0][GROUPS-1:0]   pending_groups;
  logic [1:0][GROUPS-1:0]   pending_mask;
  logic                     pending_older;
  logic                     active_ctx;
  logic [4:0]               active_mu;
  logic [GROUPS-1:0]        active_groups;
  logic [GROUPS-1:0]        active_mask;
  logic [GROUPS-1:0][1:0]   active_pointers;
  logic                     active_bank;
  logic [1:0]               ready;
  logic                     begin_rotation;
  logic                     begin_ctx;
  logic                     handover;
  logic                     rotating;
  logic                     rotate_bank;
  logic [GROUPS-1:0][1:0]   rotate_pointers;
  logic [1:0][5:0]          bank_user;

  logic [1:0] slots_due;

  // A bank is taken again once the last slots of its commit are written
  assign ready = pending & root3_seen;
  assign begin_rotation = (phase == IDLE) & (|ready) & ~slots_due[active_bank];
  assign begin_ctx = (ready[0] & ready[1]) ? pending_older : ready[1];
  assign handover = (phase == DONE) & ~rotating;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      pending_older <= 1'b0;
      root3_seen <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (begin_rotation && begin_ctx == c[0]) begin
          pending[c] <= 1'b0;
        end
        if (request[c]) begin
          pending[c] <= 1'b1;
        end
        if (coef_valid && coef_root && coef_ctx == c[0] && coef_col == 2'd3) begin
          root3_seen[c] <= 1'b1;
        end else if (coef_valid && coef_root && coef_ctx == c[0] && coef_col == 2'd0) begin
          root3_seen[c] <= 1'b0;
        end
      end
      if (request[0] && !pending[1]) begin
        pending_older <= 1'b0;
      end else if (request[1] && !pending[0]) begin
        pending_older <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (request[c]) begin
        pending_user[c] <= request_user[c];
        pending_mu[c] <= request_mu[c];
        pending_groups[c] <= request_groups[c];
        pending_mask[c] <= request_mask[c];
      end
    end
    if (begin_rotation) begin
      active_ctx <= begin_ctx;
      active_user <= pending_user[begin_ctx];
      active_mu <= pending_mu[begin_ctx];
      active_groups <= pending_groups[begin_ctx];
      active_mask <= pending_mask[begin_ctx] & pending_groups[begin_ctx];
    end
    if (phase == LOAD) begin
      active_pointers <= pointers;
    end
    if (begin_rotation) begin
      bank_user[active_bank] <= pending_user[begin_ctx];
    end
    if (handover) begin
      rotate_pointers <= active_pointers;
    end
  end

  // The build side takes the bank that the rotation side does not hold
  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank <= 1'b0;
      rotate_bank <= 1'b1;
    end else if (handover) begin
      active_bank <= ~active_bank;
      rotate_bank <= active_bank;
    end
  end

  // A context keeps its coefficients until its column steps are over
  logic building;

  assign building = (phase == LOAD) | (phase == BUILD);
  assign hold[0] = pending[0] | (building & ~active_ctx);
  assign hold[1] = pending[1] | (building & active_ctx);

  // Column registers: two banks of m and e of Z, v once a column is scaled
  logic [1:0][3:0][3:0][31:0] column;
  logic [1:0][3:0][7:0]       exponent;
  logic [1:0][3:0]            column_busy;

  // Issue state
  result_tag_t       result_line [8];
  operand_tag_t      operand_line [4];
  logic [2:0]        update_line;
  logic [1:0]        decided_target;
  logic [2:0]        start_column;
  logic [2:0]        start_group;
  logic              start_first;
  logic              start_excess;
  logic              start_column_end;
  logic              step_second;
  logic [3:0][1:0]   updates;
  logic [3:0]        scaled;
  logic [2:0]        rotate_group;
  logic [1:0]        rotate_back;
  logic [1:0]        rotate_element;
  logic              gap;
  logic              issue;
  operand_tag_t      decided;
  logic              decided_last;
  logic              decided_norm;
  logic [7:0]        decided_parameter;
  logic [1:0]        decided_slot;
  logic              writing_now;
  logic [2:0]        next_start_group;
  logic [2:0]        first_start_group;
  logic              last_start_group;

  // A group of the mask takes a second operation, on its d, after that on its c
  assign start_column_end = last_start_group & (start_excess | ~active_mask[start_group]);

  // A column's start runs without a break, and steps go between two starts
  logic starting;
  logic starts_left;

  assign starts_left = ~start_column[2];
  assign starting = starts_left & ~start_first;

  // groups of the epoch after the current one, and the first
  always_comb begin
    next_start_group = start_group;
    last_start_group = 1'b1;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (g > int'(start_group) && active_groups[g]) begin
        next_start_group = 3'(g);
        last_start_group = 1'b0;
      end
    end
    first_start_group = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (active_groups[g]) begin
        first_start_group = 3'(g);
      end
    end
  end

  // Column steps: v[k] of column k, or column j updated on pivot k
  // Column j takes its updates on pivots 0 to j-1 in order and is then scaled.
  // Of the columns whose next step has its operands ready, the lowest goes
  // first, because the later columns wait on it.
  logic       step_ready;
  logic       step_scale;
  logic [1:0] step_pivot;
  logic [1:0] step_target;
  logic [2:0] step_pair;
  logic [1:0] kept_pivot;
  logic [1:0] kept_target;
  logic [3:0] column_ready;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column_ready[j] = (start_column > 3'(j)) & ~scaled[j] & ~column_busy[active_bank][j];
      if (updates[j] != 2'(j)) begin
        column_ready[j] = column_ready[j] & scaled[updates[j]] & ~column_busy[active_bank][updates[j]];
      end
    end
  end

  always_comb begin
    step_ready = 1'b0;
    step_scale = 1'b0;
    step_pivot = 2'd0;
    step_target = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (column_ready[j]) begin
        step_ready = 1'b1;
        step_scale = (updates[j] == 2'(j));
        step_pivot = step_scale ? 2'(j) : updates[j];
        step_target = 2'(j);
      end
    end
    case (step_pivot)
      2'd0: step_pair = 3'(step_target) - 3'd1;
      2'd1: step_pair = 3'(step_target) + 3'd1;
      default: step_pair = 3'd5;
    endcase
  end

  // Exponent arithmetic of an update: s = max(e[j] - 14, ER - 30), the shift
  // 2^(e[j] - s) of m and the rounding shift s - ER + 30 of rm. It works on
  // e[j] and ER as kept by the update's first operation, a cycle after its
  // issue, because the selection of both exponents and the arithmetic did not
  // fit one cycle. The second operation is issued one cycle later at the
  // earliest and needs s only then.
  logic [7:0]        update_exponent;
  logic [7:0]        update_pair_exponent;
  logic signed [9:0] target_exponent;
  logic signed [9:0] pair_exponent;
  logic signed [9:0] sigma;
  logic signed [9:0] rm_shift;
  logic signed [9:0] scale_shift;

  assign target_exponent = 10'(signed'(update_exponent)) - 10'sd14;
  assign pair_exponent = 10'(signed'(update_pair_exponent)) - 10'sd30;
  assign sigma = (target_exponent > pair_exponent) ? target_exponent : pair_exponent;
  assign rm_shift = sigma - pair_exponent;
  assign scale_shift = 10'(signed'(root_exp[active_ctx][step_pivot])) - 10'(signed'(exponent[active_bank][step_pivot]));

  assign writing_now = result_line[7].valid & (result_line[7].kind == OP_ROTATE);

  // One operation a cycle. Each side keeps its own order, and a result's
  // operations go without the other side's between them, because both
  // accumulate in the same registers. Otherwise the build side goes first and
  // the rotation takes the cycles in which the column steps wait.
  operand_tag_t build_decided;
  operand_tag_t rotate_decided;
  logic         build_issue;
  logic         build_last;
  logic         build_norm;
  logic [7:0]   build_parameter;
  logic         build_read;
  logic [7:0]   build_read_addr;
  logic         build_locked;
  logic         rotate_issue;
  logic [1:0]   rotate_slot;
  logic         rotate_locked;
  logic         take_build;
  logic         take_rotate;

  always_comb begin
    build_issue = 1'b0;
    build_decided = '0;
    build_last = 1'b0;
    build_norm = 1'b0;
    build_parameter = '0;
    build_read = 1'b0;
    build_read_addr = '0;
    if (phase == BUILD) begin
      if (step_second) begin
        build_issue = free;
        build_decided = '{1'b1, OP_DEDUCT, 1'b0, active_bank, active_ctx, kept_pivot, 2'd0, 3'd0};
        build_last = 1'b1;
        build_norm = 1'b1;
        build_parameter = sigma[7:0];
      end else if (step_ready && !starting) begin
        build_issue = free & ~gap;
        if (step_scale) begin
          build_decided = '{1'b1, OP_SCALE, 1'b1, active_bank, active_ctx, step_pivot, 2'd0, 3'd0};
          build_last = 1'b1;
          build_norm = 1'b1;
          // Shifts past 31 round m * r1, below 2^30, to zero exactly as 31 does
          build_parameter = (scale_shift > 10'sd31) ? 8'd31 : scale_shift[7:0];
        end else begin
          build_decided = '{1'b1, OP_SHIFT, 1'b1, active_bank, active_ctx, step_target, 2'd0, 3'd0};
        end
      end else if (starts_left) begin
        build_issue = free_read & ~gap & ~writing_now;
        build_decided = '{1'b1, OP_START, start_first, active_bank, active_ctx, start_column[1:0], start_column[1:0], start_group};
        build_last = start_column_end;
        build_norm = start_column_end;
        build_read = 1'b1;
        build_read_addr = {active_user, active_pointers[start_group] - 2'd1};
        if (start_excess) begin
          build_decided.kind = OP_EXCESS;
          build_read_addr = {active_user, active_pointers[start_group]};
        end
      end
    end
  end

  always_comb begin
    rotate_issue = 1'b0;
    if (rotating) begin
      if (rotate_element == 2'd0) begin
        rotate_issue = free_read & ~gap & ~writing_now & ~(|column_busy[rotate_bank]);
      end else if (rotate_element == 2'd3) begin
        rotate_issue = free & free_write;
      end else begin
        rotate_issue = free;
      end
    end
    rotate_decided = '{1'b1, OP_ROTATE, rotate_element == 2'd0, rotate_bank, 1'b0, 2'd0, rotate_element, rotate_group};
    rotate_slot = rotate_pointers[rotate_group] - 2'(rotate_back);
  end

  assign build_locked = (phase == BUILD) & (starting | step_second);
  assign rotate_locked = rotating & (rotate_element != 2'd0);
  assign take_build = build_issue & ~rotate_locked;
  assign take_rotate = rotate_issue & ~build_locked & (rotate_locked | ~build_issue);
  assign issue = take_build | take_rotate;

  always_comb begin
    decided = take_rotate ? rotate_decided : build_decided;
    decided.valid = issue;
    decided_last = take_rotate ? (rotate_element == 2'd3) : build_last;
    decided_norm = take_build & build_norm;
    decided_parameter = take_rotate ? 8'd0 : build_parameter;
    decided_slot = take_rotate ? rotate_slot : 2'd0;
    read_valid = take_rotate ? (rotate_element == 2'd0) : (take_build & build_read);
    read_group = take_rotate ? rotate_group : start_group;
    read_addr = take_rotate ? {bank_user[rotate_bank], rotate_slot} : build_read_addr;
  end

  // Operand fields of an update, kept from its first operation
  logic [3:0]  shift_power;
  logic [4:0]  rm_shift_kept;
  logic [2:0]  pair_kept;
  logic [31:0] rm_selected;
  logic [31:0] rm_rounded;
  logic [31:0] rm_negated;
  logic        clk_update;
  logic        shift_issue;

  assign shift_issue = issue & (decided.kind == OP_SHIFT);

  cpe_clock_gate u_gate_update (.clk(clk), .en(shift_issue | (|update_line) | rst), .test_en(scan_en), .gclk(clk_update));

  always_ff @(posedge clk) begin
    if (rst) begin
      update_line <= '0;
    end else begin
      update_line <= {update_line[1:0], shift_issue};
    end
  end

  always_ff @(posedge clk_update) begin
    if (shift_issue) begin
      update_exponent <= exponent[active_bank][step_target];
      update_pair_exponent <= projection_exp[active_ctx][step_pair];
      pair_kept <= step_pair;
      kept_pivot <= step_pivot;
      kept_target <= step_target;
    end
    if (update_line[0]) begin
      shift_power <= 4'(10'(signed'(update_exponent)) - sigma);
      rm_shift_kept <= (rm_shift > 10'sd31) ? 5'd31 : rm_shift[4:0];
      rm_selected <= projection[active_ctx][pair_kept];
    end
    if (update_line[1]) begin
      rm_rounded <= {round16(rm_selected[31:16], rm_shift_kept), round16(rm_selected[15:0], rm_shift_kept)};
    end
    if (update_line[2]) begin
      rm_negated <= {16'(-signed'(rm_rounded[31:16])), 16'(-signed'(rm_rounded[15:0]))};
    end
  end

  // Slots in flight
  // A user stays busy from its request until the last slot of its commit is
  // written: in its context's entry while the request waits, and then in the
  // entry of the bank that holds its commit.
  logic [1:0] bank_busy;

  always_comb begin
    slots_due = '0;
    for (int i = 0; i < 8; i++) begin
      if (result_line[i].valid && result_line[i].kind == OP_ROTATE) begin
        slots_due[result_line[i].bank] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_busy
    assign bank_busy[b] = ((phase != IDLE) & (active_bank == b[0])) | (rotating & (rotate_bank == b[0])) | slots_due[b];
  end

  assign busy[1:0] = pending;
  assign busy[3:2] = bank_busy;
  assign busy_user[0] = pending_user[0];
  assign busy_user[1] = pending_user[1];
  assign busy_user[2] = bank_user[0];
  assign busy_user[3] = bank_user[1];

  // Program counters
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      rotating <= 1'b0;
      gap <= 1'b0;
    end else begin
      gap <= issue & decided_norm;
      case (phase)
        IDLE: begin
          if (begin_rotation) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= BUILD;
        end
        BUILD: begin
          if (take_build && decided.kind == OP_SCALE && step_pivot == 2'd3) begin
            phase <= DONE;
          end
        end
        DONE: begin
          if (handover) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
      if (handover) begin
        rotating <= 1'b1;
      end else if (take_rotate && rotate_element == 2'd3 && rotate_group == 3'(GROUPS - 1) && rotate_back == 2'd3) begin
        rotating <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      start_column <= 3'd0;
      start_group <= first_start_group;
      start_first <= 1'b1;
      start_excess <= 1'b0;
      step_second <= 1'b0;
      updates <= '0;
      scaled <= '0;
    end
    if (take_build && (decided.kind == OP_START || decided.kind == OP_EXCESS)) begin
      if (!start_excess && active_mask[start_group]) begin
        start_first <= 1'b0;
        start_excess <= 1'b1;
      end else begin
        start_first <= last_start_group;
        start_excess <= 1'b0;
        start_group <= last_start_group ? first_start_group : next_start_group;
        if (last_start_group) begin
          start_column <= start_column + 3'd1;
        end
      end
    end
    if (take_build && decided.kind == OP_SHIFT) begin
      step_second <= 1'b1;
    end
    if (take_build && decided.kind == OP_DEDUCT) begin
      step_second <= 1'b0;
      updates[kept_target] <= updates[kept_target] + 2'd1;
    end
    if (take_build && decided.kind == OP_SCALE) begin
      scaled[step_pivot] <= 1'b1;
    end
    if (handover) begin
      rotate_group <= 3'd0;
      rotate_back <= 2'd1;
      rotate_element <= 2'd0;
    end else if (take_rotate) begin
      rotate_element <= rotate_element + 2'd1;
      if (rotate_element == 2'd3) begin
        if (rotate_back == 2'd3) begin
          rotate_back <= 2'd1;
          rotate_group <= rotate_group + 3'd1;
        end else begin
          rotate_back <= rotate_back + 2'd1;
        end
      end
    end
  end

  // Column busy from the decision of a result's last operation to the write of
  // its exponent
  logic [1:0][3:0] column_written;
  logic [1:0][3:0] exponent_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 4; c++) begin
          if (issue && decided_norm && decided.bank == b[0] && decided_target == 2'(c)) begin
            column_busy[b][c] <= 1'b1;
          end else if (exponent_written[b][c]) begin
            column_busy[b][c] <= 1'b0;
          end
        end
      end
    end
  end

  // The result of a start or a scale lands in its own column, that of an
  // update in its target
  assign decided_target = (decided.kind == OP_DEDUCT) ? kept_target : decided.column;

  // Operand line: the decision cycle d, then d+1 to d+3; the operands are
  // chosen in d+3 and load the multipliers' registers in d+4

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        operand_line[i] <= '0;
      end
    end else begin
      operand_line[0] <= decided;
      for (int i = 1; i < 4; i++) begin
        operand_line[i] <= operand_line[i-1];
      end
    end
  end

  // Result line for last operations: the accumulators are final in d+8, where
  // N1 chooses the shift and a rotated slot is rounded and written. N2 shifts
  // in d+9 and N3 rounds into the column registers in d+10.
  result_tag_t decided_result;
  op_kind_t    decided_result_kind;

  // A column of the start may end on a d operation, and is normalized as a start
  assign decided_result_kind = (decided.kind == OP_EXCESS) ? OP_START : decided.kind;
  assign decided_result = '{issue & decided_last, decided_result_kind, decided.bank, decided_target, decided_parameter, decided.group, decided_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        result_line[i] <= '0;
      end
    end else begin
      result_line[0] <= decided_result;
      for (int i = 1; i < 8; i++) begin
        result_line[i] <= result_line[i-1];
      end
    end
  end

  // An AR job must not start while a rotated slot is due in its history
  // cycles, its start and steps 2 to 5
  always_comb begin
    write_due = writing_now;
    for (int i = 2; i <= 5; i++) begin
      write_due = write_due | (result_line[i].valid & (result_line[i].kind == OP_ROTATE));
    end
  end

  // Operands
  // A rotated slot's word is kept from the operand cycle of its read, because
  // a job's reads replace the SRAM's output register before the slot's other
  // three operations. An operation on d_g leaves operand_tap as the operation
  // on c_g just before it set it, to conj(c_g[k]).
  operand_tag_t      at_choice;
  logic [127:0]      word;
  logic [3:0][31:0]  word_element;
  logic [127:0]      slot_word;
  logic [31:0]       tap_word;
  logic              slot_read;
  logic              clk_slot;
  logic              clk_choice;
  logic [31:0]       chosen_tap;
  logic [3:0][31:0]  chosen_x;

  assign at_choice = operand_line[2];
  assign word = history_word[at_choice.group];
  assign slot_read = at_choice.valid & (at_choice.kind == OP_ROTATE) & at_choice.first;
  assign word_element = (at_choice.kind == OP_ROTATE && !at_choice.first) ? slot_word : word;
  assign tap_word = word_element[at_choice.element];

  cpe_clock_gate u_gate_slot (.clk(clk), .en(slot_read | rst), .test_en(scan_en), .gclk(clk_slot));

  always_ff @(posedge clk_slot) begin
    slot_word <= word;
  end

  always_comb begin
    chosen_tap = tap_word;
    for (int l = 0; l < 4; l++) begin
      chosen_x[l] = column[at_choice.bank][at_choice.column][l];
    end
    case (at_choice.kind)
      OP_START, OP_EXCESS: begin
        chosen_tap = {16'(-signed'(tap_word[31:16])), tap_word[15:0]};
        chosen_x = word_element;
      end
      OP_SCALE: begin
        chosen_tap = {17'd0, root[at_choice.ctx][at_choice.column]};
      end
      OP_SHIFT: begin
        chosen_tap = 32'(17'd1 << shift_power);
      end
      OP_DEDUCT: begin
        chosen_tap = rm_negated;
      end
      default: begin
        for (int k = 0; k < 4; k++) begin
          chosen_x[k] = {16'(-signed'(column[at_choice.bank][k][at_choice.element][31:16])), column[at_choice.bank][k][at_choice.element][15:0]};
        end
      end
    endcase
  end

  logic clk_choice_tap;

  cpe_clock_gate u_gate_choice (.clk(clk), .en(at_choice.valid | rst), .test_en(scan_en), .gclk(clk_choice));
  cpe_clock_gate u_gate_choice_tap (.clk(clk), .en((at_choice.valid & (at_choice.kind != OP_EXCESS)) | rst), .test_en(scan_en), .gclk(clk_choice_tap));

  always_ff @(posedge clk_choice_tap) begin
    operand_tap <= chosen_tap;
  end

  always_ff @(posedge clk_choice) begin
    operand_x <= chosen_x;
  end

  assign operand_valid = operand_line[3].valid;
  assign operand_first = operand_line[3].first;
  assign operand_diagonal = operand_line[3].first & (operand_line[3].kind == OP_START);
  assign operand_column = operand_line[3].column;
  assign operand_mu = active_mu;

  // Rotated slot: sat16(rnd(acc, 15)), written from d+8
  logic [3:0][31:0] rotated;

  for (genvar k = 0; k < 4; k++) begin : g_rotated
    cpe_round_sat #(.WIDTH(37)) u_round_i (.value(accumulator_i[k]), .shift(5'd15), .result(rotated[k][15:0]));
    cpe_round_sat #(.WIDTH(37)) u_round_q (.value(accumulator_q[k]), .shift(5'd15), .result(rotated[k][31:16]));
  end

  assign write_valid = writing_now;
  assign write_group = result_line[7].group;
  assign write_addr = {bank_user[result_line[7].bank], result_line[7].slot};
  assign write_data = rotated;

  // N1: the shift of the result
  op_kind_t         normalize_kind;
  logic [1:0]       normalize_column;
  logic             normalize_bank;
  logic [7:0]       normalize_parameter;
  logic [39:0]      mask_start;
  logic [36:0]      mask_update;
  logic [4:0]       shift_start;
  logic [4:0]       shift_update;
  logic [4:0]       normalize_shift;
  logic             clk_normalize;
  logic             normalize_load;
  logic             normalize_write;

  logic [3:0] mask_negative;

  always_comb begin
    mask_start = '0;
    mask_update = '0;
    for (int k = 0; k < 4; k++) begin
      mask_update = mask_update | (accumulator_i[k][36] ? ~accumulator_i[k] : accumulator_i[k])
                                | (accumulator_q[k][36] ? ~accumulator_q[k] : accumulator_q[k]);
    end
    mask_start = {mask_update, 3'b000} | {37'd0, {3{|mask_negative}}};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mask_negative[k] = accumulator_i[k][36] | accumulator_q[k][36];
    end
  end

  cpe_norm_shift #(.WIDTH(40)) u_shift_start (.mask(mask_start), .shift(shift_start));
  cpe_norm_shift #(.WIDTH(37)) u_shift_update (.mask(mask_update), .shift(shift_update));

  assign normalize_load = result_line[7].valid & (result_line[7].kind != OP_ROTATE);

  cpe_clock_gate u_gate_normalize (.clk(clk), .en(normalize_load | rst), .test_en(scan_en), .gclk(clk_normalize));

  always_ff @(posedge clk_normalize) begin
    normalize_kind <= result_line[7].kind;
    normalize_column <= result_line[7].column;
    normalize_bank <= result_line[7].bank;
    normalize_parameter <= result_line[7].parameter_value;
    case (result_line[7].kind)
      OP_START: normalize_shift <= shift_start;
      OP_SCALE: normalize_shift <= result_line[7].parameter_value[4:0];
      default: normalize_shift <= shift_update;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      normalize_write <= 1'b0;
    end else begin
      normalize_write <= normalize_load;
    end
  end

  // N2: shift and range test, N3: rounding into the column registers. The
  // rounding takes a stage of its own to keep the accumulators' wide fanout
  // off the increment. The exponent is final in N2 and is written there, a
  // cycle ahead of the entries, so that the next step on the column can be
  // issued in N3: it needs the exponent at once but the entries only three
  // cycles later.
  logic              shifted_write;
  logic [1:0]        shifted_column;
  logic              shifted_bank;
  logic [3:0][31:0]  normalized;
  logic [7:0]        normalized_exponent;
  logic              clk_shifted;

  always_comb begin
    case (normalize_kind)
      OP_START: normalized_exponent = 8'(normalize_shift);
      OP_SCALE: normalized_exponent = 8'd0;
      default: normalized_exponent = normalize_parameter + 8'(normalize_shift);
    endcase
  end

  cpe_clock_gate u_gate_shifted (.clk(clk), .en(normalize_write | rst), .test_en(scan_en), .gclk(clk_shifted));

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted_write <= 1'b0;
    end else begin
      shifted_write <= normalize_write;
    end
  end

  always_ff @(posedge clk_shifted) begin
    shifted_column <= normalize_column;
    shifted_bank <= normalize_bank;
  end

  for (genvar k = 0; k < 4; k++) begin : g_normalized
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic signed [36:0] entry;
      logic signed [39:0] value;
      logic signed [40:0] halves;
      logic        [16:0] kept_halves;
      logic               kept_high;
      logic               kept_low;

      assign entry = (h == 0) ? accumulator_i[k] : accumulator_q[k];
      assign value = (normalize_kind == OP_START) ? {entry, 3'b000} : 40'(entry);
      assign halves = signed'({value, 1'b0}) >>> normalize_shift;

      always_ff @(posedge clk_shifted) begin
        kept_halves <= halves[16:0];
        kept_high <= (halves >= 41'sd65535);
        kept_low <= (halves < -41'sd65535);
      end

      // sat16 of rnd, from the halves
      always_comb begin
        if (kept_high) begin
          normalized[k][16*h +: 16] = 16'sd32767;
        end else if (kept_low) begin
          normalized[k][16*h +: 16] = -16'sd32767;
        end else begin
          normalized[k][16*h +: 16] = kept_halves[16:1] + 16'(kept_halves[0]);
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic             clk_column;
      logic             clk_exponent;
      logic [3:0][31:0] entries;
      logic [7:0]       entries_exponent;

      assign column_written[b][c] = shifted_write & (shifted_bank == b[0]) & (shifted_column == 2'(c));
      assign exponent_written[b][c] = normalize_write & (normalize_bank == b[0]) & (normalize_column == 2'(c));

      cpe_clock_gate u_gate (.clk(clk), .en(column_written[b][c] | rst), .test_en(scan_en), .gclk(clk_column));
      cpe_clock_gate u_gate_exponent (.clk(clk), .en(exponent_written[b][c] | rst), .test_en(scan_en), .gclk(clk_exponent));

      always_ff @(posedge clk_column) begin
        entries <= normalized;
      end

      always_ff @(posedge clk_exponent) begin
        entries_exponent <= normalized_exponent;
      end

      assign column[b][c] = entries;
      assign exponent[b][c] = entries_exponent;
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
      assert (!(coef_valid && hold[coef_ctx] && !(coef_root && coef_col == 2'd3)))
        else $error("MGS coefficient of context %0d while the history rotation holds it", coef_ctx);
      assert (!(request[0] && pending[0]) && !(request[1] && pending[1]))
        else $error("history rotation requested twice by one context");
      assert (!(take_build && take_rotate))
        else $error("both sides of the history rotation issued in one cycle");
      assert (!(issue && decided.kind == OP_SCALE && scale_shift < 0))
        else $error("negative scale shift G - e of %0d", scale_shift);
      assert (!(update_line[0] && (sigma < -10'sd128 || sigma > 10'sd127)))
        else $error("update exponent outside eight bits");
      assert (!(issue && (!free || (read_valid && !free_read))))
        else $error("history rotation issued in a cycle that an AR job needs");
    end
  end

endmodule
