// Sequencer: one command word a cycle for the four slices
//
// Work runs in frames of 16 slots, one cycle each at eight lanes and two at
// four. Every frame projects the four columns of one snapshot, accumulates (or
// spills) those of the snapshot projected in the frame before, expands those
// of the oldest snapshot whose prediction is ready, and has four MGS slots for
// reduction and update operations and basis commits. Each cycle of the frame
// has a fixed role for the lanes and for the working-store port (frame_slot
// below). Whether the frame projects, accumulates, spills or expands is
// decided in the last cycle of the frame before it.
module cpe_sequencer
  import cpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // ingest
  input  logic                    snap_done,
  input  logic                    snap_done_buf,
  input  logic [5:0]              snap_done_user,
  input  logic [2:0]              snap_done_group,
  input  logic                    snap_done_epoch_end,
  output logic                    snap_release,
  output logic                    snap_release_buf,
  output logic                    core_ready,
  output logic                    defaults_pending,
  input  logic                    defaults_taken,

  // configuration and counters
  input  logic [4:0]              mu_base,
  input  logic [3:0]              floor_shift,
  output logic                    count_commit,
  output logic                    count_drop,

  // AR unit
  output logic                    ar_init_start,
  input  logic                    ar_init_done,
  input  logic                    p_valid,
  input  logic [3:0][31:0]        p_data,

  // prediction output
  input  logic                    space,
  output logic                    meta_valid,
  output logic [5:0]              meta_user,
  output logic [2:0]              meta_group,

  // reduction: tag of the command in the slice command registers
  output logic                    issue_valid,
  output reduce_kind_t            issue_kind,
  output logic                    issue_ctx,
  output logic [1:0]              issue_col,
  output logic [5:0]              issue_user,
  output logic [2:0]              issue_group,
  output logic [1:0][3:0]         ctx_floor,
  input  logic                    reduce_coef_valid,
  input  logic [3:0]              reduce_coef_sel,
  input  logic [31:0]             reduce_coef_data,
  input  logic [7:0]              reduce_coef_exp,
  input  logic                    reduce_c_saturated,
  input  logic                    drop_valid,
  input  logic                    drop_ctx,
  input  logic                    drop,

  // history rotation: requests with their epoch, contexts still held, and
  // the users whose rotation is pending or running
  output logic [1:0]              rotate_request,
  output logic [1:0][5:0]         rotate_user,
  output logic [1:0][4:0]         rotate_mu,
  output logic [1:0][GROUPS-1:0]  rotate_groups,
  output logic [1:0][GROUPS-1:0]  rotate_mask,
  input  logic [1:0]              rotation_hold,
  input  logic [3:0]              rotation_busy,
  input  logic [3:0][5:0]         rotation_user,

  // next command and coefficient, for the slice boundary registers
  output logic                    cmd_valid,
  output slice_cmd_t              cmd,
  output logic                    cmd_init,
  output logic                    coef_valid,
  output logic [3:0]              coef_sel,
  output logic [31:0]             coef_data,
  output logic [7:0]              coef_exp
);

  // Initialization sweep: canonical basis, AR history and taps
  logic       sweeping;
  logic [7:0] sweep_count;
  logic       running;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_count <= '0;
      ar_init_start <= 1'b1;
      core_ready <= 1'b0;
    end else begin
      ar_init_start <= 1'b0;
      if (sweeping) begin
        sweep_count <= sweep_count + 8'd1;
        if (sweep_count == 8'(INIT_CYCLES - 1)) begin
          sweeping <= 1'b0;
        end
      end
      core_ready <= ~sweeping & ar_init_done;
    end
  end

  assign running = core_ready;

  // Default taps loaded
  // Held from the end of the sweep until the ring node has taken it, which may
  // be long after, if the ring is in reset as the sweep ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      defaults_pending <= 1'b0;
    end else if (~sweeping & ar_init_done & ~core_ready) begin
      defaults_pending <= 1'b1;
    end else if (defaults_taken) begin
      defaults_pending <= 1'b0;
    end
  end

  // Frame map
  localparam int PHASE_BITS = $clog2(FRAME_CYCLES);

  typedef enum logic [2:0] {
    ROLE_NONE = 3'd0,
    ROLE_PROJ = 3'd1,
    ROLE_ACC  = 3'd2,
    ROLE_EXP  = 3'd3,
    ROLE_MGS  = 3'd4
  } lane_role_t;

  typedef struct packed {
    lane_role_t role;
    logic [1:0] col;
  } frame_slot_t;

  // At four lanes every lane operation sits in an even cycle, so the odd
  // cycles carry none. The MGS slots at 0, 8, 12 and 20 are placed so that a
  // PROJ_U twelve cycles after a PROJ_R in 0, 8 or 20, and a NORM_S twenty
  // cycles after a NORM_R in 0, 12 or 20, lands in an MGS slot again.
  function automatic frame_slot_t frame_slot(input logic [PHASE_BITS-1:0] p);
    frame_slot_t result;
    result.role = ROLE_NONE;
    result.col = 2'd0;
    if (SLOT_CYCLES == 1) begin
      result.col = p[3:2];
      case (p[1:0])
        2'd0: result.role = ROLE_PROJ;
        2'd1: result.role = ROLE_ACC;
        2'd2: result.role = ROLE_EXP;
        default: result.role = ROLE_MGS;
      endcase
    end else begin
      case (int'(p))
        0, 8, 12, 20: result.role = ROLE_MGS;
        2: begin result.role = ROLE_PROJ; result.col = 2'd0; end
        10: begin result.role = ROLE_PROJ; result.col = 2'd1; end
        18: begin result.role = ROLE_PROJ; result.col = 2'd2; end
        26: begin result.role = ROLE_PROJ; result.col = 2'd3; end
        4: begin result.role = ROLE_ACC; result.col = 2'd0; end
        14: begin result.role = ROLE_ACC; result.col = 2'd1; end
        22: begin result.role = ROLE_ACC; result.col = 2'd2; end
        28: begin result.role = ROLE_ACC; result.col = 2'd3; end
        6: begin result.role = ROLE_EXP; result.col = 2'd0; end
        16: begin result.role = ROLE_EXP; result.col = 2'd1; end
        24: begin result.role = ROLE_EXP; result.col = 2'd2; end
        30: begin result.role = ROLE_EXP; result.col = 2'd3; end
        default: result.role = ROLE_NONE;
      endcase
    end
    return result;
  endfunction

  // Port cycles: snapshot writes, H reads; P goes with its EXP at four lanes
  // and one cycle ahead of it at eight
  localparam int SNAP_WRITE_CYCLE0 = (SLOT_CYCLES == 1) ? 0 : 3;
  localparam int SNAP_WRITE_CYCLE1 = (SLOT_CYCLES == 1) ? 4 : 9;
  localparam int H_READ_CYCLE0 = (SLOT_CYCLES == 1) ? 8 : 17;
  localparam int H_READ_CYCLE1 = (SLOT_CYCLES == 1) ? 12 : 19;
  localparam int HSHIFT_CYCLE = (SLOT_CYCLES == 1) ? 0 : 2;
  localparam int P_LEAD = (SLOT_CYCLES == 1) ? 1 : 0;

  // Frame phase of the command being assembled
  logic [PHASE_BITS-1:0] phase;
  frame_slot_t           slot;
  frame_slot_t           p_slot;
  logic [1:0]            slot_col;
  logic                  decide;
  logic                  tick;
  logic                  update_slot;
  logic                  scale_slot;
  logic                  snap_write_cycle;
  logic                  h_read_cycle;
  logic                  port_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + PHASE_BITS'(1);
    end
  end

  assign slot = frame_slot(phase);
  assign p_slot = frame_slot(phase + PHASE_BITS'(P_LEAD));
  assign slot_col = slot.col;
  assign decide = running & (phase == PHASE_BITS'(FRAME_CYCLES - 1));
  assign tick = running & (slot.role == ROLE_MGS);
  assign update_slot = (frame_slot(phase + PHASE_BITS'(MGS_UPDATE_CYCLES)).role == ROLE_MGS);
  assign scale_slot = (frame_slot(phase + PHASE_BITS'(MGS_SCALE_CYCLES)).role == ROLE_MGS);
  assign snap_write_cycle = (phase == PHASE_BITS'(SNAP_WRITE_CYCLE0)) | (phase == PHASE_BITS'(SNAP_WRITE_CYCLE1));
  assign h_read_cycle = (phase == PHASE_BITS'(H_READ_CYCLE0)) | (phase == PHASE_BITS'(H_READ_CYCLE1));
  assign port_half = (phase == PHASE_BITS'(SNAP_WRITE_CYCLE1)) | (phase == PHASE_BITS'(H_READ_CYCLE1));

  // Snapshot descriptors
  logic [4:0]                    done_count;
  logic [4:0]                    ready_count;
  snapshot_t [SNAPSHOT_TAGS-1:0] descriptors;

  cpe_epoch_tracker u_epochs (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .snap_done           (snap_done),
    .snap_done_buf       (snap_done_buf),
    .snap_done_user      (snap_done_user),
    .snap_done_group     (snap_done_group),
    .snap_done_epoch_end (snap_done_epoch_end),
    .mu_base             (mu_base),
    .floor_shift         (floor_shift),
    .done_count          (done_count),
    .ready_count         (ready_count),
    .descriptors         (descriptors)
  );

  // Snapshot pipeline state, as it will stand once the planned frame has run
  logic       hnext_valid;
  logic [4:0] hnext_seq;
  logic       hproj_valid;
  logic [4:0] hproj_seq;
  logic       hproj_projected;
  logic [4:0] write_seq;
  logic [4:0] read_seq;

  // Epoch held in the lane accumulators
  logic              held_valid;
  logic [5:0]        held_user;
  logic [3:0]        held_floor;
  logic [4:0]        held_mu;
  logic [GROUPS-1:0] held_groups;
  logic [GROUPS-1:0] held_mask;
  logic [4:0]        held_tail;

  // Snapshots between projection and the end of expansion
  logic [7:0]      window_valid;
  logic [7:0][5:0] window_user;
  logic [4:0]      window_head;
  logic [3:0]      window_count;

  // Plan of the frame being issued
  logic       plan_shift;
  logic       plan_proj;
  logic [5:0] plan_proj_user;
  logic [2:0] plan_proj_group;
  logic       plan_acc;
  logic [5:0] plan_acc_user;
  logic [2:0] plan_acc_group;
  logic       plan_acc_first;
  logic       plan_acc_last;
  logic [4:0] plan_acc_mu;
  logic       plan_spill;
  logic [2:0] plan_spill_entry;
  logic       plan_expand;
  logic [5:0] plan_expand_user;
  logic [2:0] plan_expand_group;
  logic       plan_write;
  logic       plan_write_buffer;
  logic [3:0] plan_write_slot;
  logic       plan_read;
  logic [3:0] plan_read_slot;

  // Spill queue and MGS
  logic                          queue_push;
  logic [5:0]                    queue_push_user;
  logic [3:0]                    queue_push_floor;
  logic [4:0]                    queue_push_mu;
  logic [GROUPS-1:0]             queue_push_groups;
  logic [GROUPS-1:0]             queue_push_mask;
  logic [2:0]                    queue_push_index;
  logic                          queue_room;
  logic                          queue_mark;
  logic [2:0]                    queue_mark_index;
  logic [1:0]                    queue_mark_col;
  logic                          queue_head_valid;
  logic [3:0]                    queue_head_spilled;
  logic [2:0]                    queue_head_index;
  logic [5:0]                    queue_head_user;
  logic [3:0]                    queue_head_floor;
  logic [4:0]                    queue_head_mu;
  logic [GROUPS-1:0]             queue_head_groups;
  logic [GROUPS-1:0]             queue_head_mask;
  logic                          queue_saturated;
  logic                          queue_pop;
  logic [SPILL_ENTRIES-1:0]      queue_valid;
  logic [SPILL_ENTRIES-1:0][5:0] queue_user;

  cpe_spill_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (queue_push),
    .push_user   (queue_push_user),
    .push_floor  (queue_push_floor),
    .push_mu     (queue_push_mu),
    .push_groups (queue_push_groups),
    .push_mask   (queue_push_mask),
    .push_index  (queue_push_index),
    .room        (queue_room),
    .mark_ready  (queue_mark),
    .mark_index  (queue_mark_index),
    .mark_col    (queue_mark_col),
    .head_valid  (queue_head_valid),
    .head_spilled (queue_head_spilled),
    .head_index  (queue_head_index),
    .head_user   (queue_head_user),
    .head_floor  (queue_head_floor),
    .head_mu     (queue_head_mu),
    .head_groups (queue_head_groups),
    .head_mask   (queue_head_mask),
    .saturated       (queue_saturated),
    .saturated_index (plan_spill_entry),
    .saturated_group (plan_acc_group),
    .pop         (queue_pop),
    .entry_valid (queue_valid),
    .entry_user  (queue_user)
  );

  logic            mgs_valid;
  lane_op_t        mgs_lop;
  logic            mgs_ctx;
  logic [1:0]      mgs_col;
  logic            mgs_tag_valid;
  reduce_kind_t    mgs_tag_kind;
  logic            mgs_commit;
  logic            mgs_commit_ctx;
  logic [1:0]      mgs_commit_col;
  logic [5:0]      mgs_commit_user;
  logic            load_valid;
  logic            load_ctx;
  logic [1:0]      load_col;
  logic            load_half;
  logic [6:0]      load_addr;
  logic [1:0]      ctx_busy;
  logic [1:0][5:0] ctx_user;
  logic [1:0][4:0] ctx_mu;
  logic [1:0][GROUPS-1:0] ctx_groups;
  logic [1:0][GROUPS-1:0] ctx_mask;
  logic            finish_commit;
  logic            finish_drop;
  logic [5:0]      finish_user;

  cpe_mgs_scheduler u_mgs (
    .clk           (clk),
    .rst           (rst),
    .tick          (tick),
    .update_slot   (update_slot),
    .scale_slot    (scale_slot),
    .head_valid    (queue_head_valid),
    .head_spilled  (queue_head_spilled),
    .head_index    (queue_head_index),
    .head_user     (queue_head_user),
    .head_floor    (queue_head_floor),
    .head_mu       (queue_head_mu),
    .head_groups   (queue_head_groups),
    .head_mask     (queue_head_mask),
    .head_pop      (queue_pop),
    .drop_valid    (drop_valid),
    .drop_ctx      (drop_ctx),
    .drop          (drop),
    .window_valid  (window_valid),
    .window_user   (window_user),
    .op_valid      (mgs_valid),
    .op_lop        (mgs_lop),
    .op_ctx        (mgs_ctx),
    .op_col        (mgs_col),
    .tag_valid     (mgs_tag_valid),
    .tag_kind      (mgs_tag_kind),
    .commit        (mgs_commit),
    .commit_ctx    (mgs_commit_ctx),
    .commit_col    (mgs_commit_col),
    .commit_user   (mgs_commit_user),
    .load_valid    (load_valid),
    .load_ctx      (load_ctx),
    .load_col      (load_col),
    .load_half     (load_half),
    .load_addr     (load_addr),
    .ctx_busy      (ctx_busy),
    .ctx_user      (ctx_user),
    .ctx_floor     (ctx_floor),
    .ctx_mu        (ctx_mu),
    .ctx_groups    (ctx_groups),
    .ctx_mask      (ctx_mask),
    .rotate_request (rotate_request),
    .rotation_hold (rotation_hold),
    .finish_commit (finish_commit),
    .finish_drop   (finish_drop),
    .finish_user   (finish_user)
  );

  // History rotation requests, with the epoch of the requesting context
  assign rotate_user = ctx_user;
  assign rotate_mu = ctx_mu;
  assign rotate_groups = ctx_groups;
  assign rotate_mask = ctx_mask;

  // Saturated projections
  // A snapshot's four c return in column order before the end of its
  // accumulation frame, which plan_acc describes. Its group joins the epoch's
  // mask there, in the accumulators' epoch or, for a last ACC, in the spill
  // queue entry already taken for it.
  logic c_return;
  logic snapshot_saturated;
  logic saturation_known;
  logic saturated_mark;

  assign c_return = reduce_coef_valid & (reduce_coef_sel[3:2] == 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      saturation_known <= 1'b0;
    end else begin
      saturation_known <= c_return & (reduce_coef_sel[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (c_return) begin
      snapshot_saturated <= reduce_c_saturated | ((reduce_coef_sel[1:0] != 2'd0) & snapshot_saturated);
    end
  end

  assign saturated_mark = saturation_known & snapshot_saturated;
  assign queue_saturated = saturated_mark & plan_acc_last;

  // Boost of mu per user, one cycle after the result
  logic [USERS-1:0][3:0] boost;
  logic [5:0]            result_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_commit <= 1'b0;
      count_drop <= 1'b0;
    end else begin
      count_commit <= finish_commit;
      count_drop <= finish_drop;
    end
  end

  always_ff @(posedge clk) begin
    result_user <= finish_user;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      boost <= '0;
    end else if (count_commit) begin
      if (boost[result_user] != 4'd0) begin
        boost[result_user] <= boost[result_user] - 4'd1;
      end
    end else if (count_drop) begin
      if (boost[result_user] >= 4'(MU_BOOST_MAX - 1)) begin
        boost[result_user] <= 4'(MU_BOOST_MAX);
      end else begin
        boost[result_user] <= boost[result_user] + 4'd2;
      end
    end
  end

  // Predictions waiting for expansion, in projection order
  logic [127:0] p_store [EXPAND_DEPTH];
  logic [2:0]   p_write;
  logic [2:0]   p_read;
  logic [2:0]   p_index;
  logic [3:0]   p_count;
  logic         p_pop;

  // p_read counts up to EXPAND_DEPTH - 1. Larger codes read entry 0, so that
  // no read indexes past the store.
  assign p_index = (p_read < 3'(EXPAND_DEPTH)) ? p_read : 3'd0;

  for (genvar i = 0; i < EXPAND_DEPTH; i++) begin : g_p_store
    logic         clk_p;
    logic [127:0] entry;

    cpe_clock_gate u_gate (.clk(clk), .en((p_valid & (p_write == 3'(i))) | rst), .test_en(scan_en), .gclk(clk_p));

    always_ff @(posedge clk_p) begin
      entry <= p_data;
    end

    assign p_store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_write <= '0;
      p_read <= '0;
      p_count <= '0;
    end else begin
      if (p_valid) begin
        p_write <= (p_write == 3'(EXPAND_DEPTH - 1)) ? 3'd0 : p_write + 3'd1;
      end
      if (p_pop) begin
        p_read <= (p_read == 3'(EXPAND_DEPTH - 1)) ? 3'd0 : p_read + 3'd1;
      end
      p_count <= p_count + 4'(p_valid) - 4'(p_pop);
    end
  end

  // Look-ups for the frame decision, one cycle ahead
  logic       shift;
  logic [4:0] candidate_seq;
  logic       candidate_valid;

  assign shift = (hproj_valid & hproj_projected) | (~hproj_valid & hnext_valid);
  assign candidate_seq = shift ? hnext_seq : hproj_seq;
  assign candidate_valid = shift ? hnext_valid : (hproj_valid & ~hproj_projected);

  logic [5:0] look_acc_user;
  logic [2:0] look_acc_group;
  logic       look_acc_first;
  logic [3:0] look_acc_floor;
  logic [4:0] look_acc_mu;
  logic       look_acc_closed;
  logic       look_held_closed;
  logic [5:0] look_candidate_user;
  logic [2:0] look_candidate_group;
  logic       look_candidate_first;
  logic       look_candidate_busy;
  logic       look_write_buffer;
  logic [5:0] look_expand_user;
  logic [2:0] look_expand_group;

  logic [4:0] acc_next_seq;
  logic [4:0] held_next_seq;
  logic [4:0] expand_seq;
  logic [5:0] acc_user;
  logic [5:0] candidate_user;
  logic       acc_closed;
  logic       held_closed;
  logic [5:0] acc_mu_sum;
  logic [SPILL_ENTRIES-1:0] queue_match;
  logic       candidate_busy;

  assign acc_next_seq = hproj_seq + 5'd1;
  assign held_next_seq = held_tail + 5'd1;
  assign expand_seq = window_head + 5'(plan_expand);
  assign acc_user = descriptors[hproj_seq].user;
  assign candidate_user = descriptors[candidate_seq].user;

  // An epoch is closed by srs_epoch_end or by a later snapshot that opens one
  assign acc_closed = descriptors[hproj_seq].epoch_end | ((done_count != acc_next_seq) & descriptors[acc_next_seq].first);
  assign held_closed = descriptors[held_tail].epoch_end | ((done_count != held_next_seq) & descriptors[held_next_seq].first);

  assign acc_mu_sum = 6'(descriptors[hproj_seq].mu_base) + 6'(boost[acc_user]);

  for (genvar e = 0; e < SPILL_ENTRIES; e++) begin : g_queue_match
    assign queue_match[e] = queue_valid[e] & (queue_user[e] == candidate_user);
  end

  // The user has an earlier epoch in the accumulators, the queue or a context
  logic [3:0] rotation_match;

  for (genvar r = 0; r < 4; r++) begin : g_rotation_match
    assign rotation_match[r] = rotation_busy[r] & (rotation_user[r] == candidate_user);
  end

  assign candidate_busy = (held_valid & (held_user == candidate_user))
                        | (|queue_match)
                        | (ctx_busy[0] & (ctx_user[0] == candidate_user))
                        | (ctx_busy[1] & (ctx_user[1] == candidate_user))
                        | (|rotation_match);

  always_ff @(posedge clk) begin
    look_acc_user <= acc_user;
    look_acc_group <= descriptors[hproj_seq].group;
    look_acc_first <= descriptors[hproj_seq].first;
    look_acc_floor <= descriptors[hproj_seq].floor_shift;
    look_acc_mu <= (acc_mu_sum > 6'(MU_MAX)) ? 5'(MU_MAX) : acc_mu_sum[4:0];
    look_acc_closed <= acc_closed;
    look_held_closed <= held_closed;
    look_candidate_user <= candidate_user;
    look_candidate_group <= descriptors[candidate_seq].group;
    look_candidate_first <= descriptors[candidate_seq].first;
    look_candidate_busy <= candidate_busy;
    look_write_buffer <= descriptors[write_seq].buffer;
    look_expand_user <= descriptors[expand_seq].user;
    look_expand_group <= descriptors[expand_seq].group;
  end

  // Frame decision
  logic       acc;
  logic       acc_last;
  logic       spill;
  logic       held_after;
  logic       window_pop;
  logic [3:0] window_after;
  logic       busy_now;
  logic       project;
  logic       expand;
  logic       write_ring;
  logic       read_ring;
  logic [4:0] write_seq_after;
  logic [4:0] ring_fill;

  logic [GROUPS-1:0] groups_before_acc;

  assign acc = hproj_valid & hproj_projected;
  assign groups_before_acc = look_acc_first ? '0 : held_groups;
  assign acc_last = acc & look_acc_closed & queue_room;
  assign spill = ~acc & held_valid & look_held_closed & queue_room;
  assign held_after = acc ? ~acc_last : (held_valid & ~spill);

  assign window_pop = plan_expand;
  assign window_after = window_count - 4'(window_pop);
  assign busy_now = look_candidate_busy | (acc & (look_acc_user == look_candidate_user));
  assign project = candidate_valid & (window_after < 4'(EXPAND_DEPTH)) & (~look_candidate_first | (~busy_now & ~held_after));

  assign expand = ((p_count - 4'(window_pop)) != 4'd0) & space;

  assign ring_fill = write_seq - read_seq;
  assign write_ring = (write_seq != ready_count) & (ring_fill < 5'(RING_SLOTS));
  assign write_seq_after = write_seq + 5'(write_ring);
  assign read_ring = ~(shift ? 1'b0 : hnext_valid) & (read_seq != write_seq_after);

  assign queue_push = decide & (acc_last | spill);
  assign queue_push_user = acc_last ? look_acc_user : held_user;
  assign queue_push_floor = (acc_last & look_acc_first) ? look_acc_floor : held_floor;
  assign queue_push_mu = (acc_last & look_acc_first) ? look_acc_mu : held_mu;
  assign queue_push_groups = acc_last ? (groups_before_acc | (GROUPS'(1) << look_acc_group)) : held_groups;
  assign queue_push_mask = (acc_last & look_acc_first) ? '0 : held_mask;
  assign p_pop = decide & window_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      hnext_valid <= 1'b0;
      hnext_seq <= '0;
      hproj_valid <= 1'b0;
      hproj_seq <= '0;
      hproj_projected <= 1'b0;
      write_seq <= '0;
      read_seq <= '0;
      held_valid <= 1'b0;
      held_user <= '0;
      held_floor <= '0;
      held_mu <= '0;
      held_groups <= '0;
      held_mask <= '0;
      held_tail <= '0;
      window_valid <= '0;
      window_head <= '0;
      window_count <= '0;
      plan_shift <= 1'b0;
      plan_proj <= 1'b0;
      plan_acc <= 1'b0;
      plan_acc_first <= 1'b0;
      plan_acc_last <= 1'b0;
      plan_spill <= 1'b0;
      plan_expand <= 1'b0;
      plan_write <= 1'b0;
      plan_read <= 1'b0;
    end else if (decide) begin

      // H registers
      if (shift) begin
        hproj_valid <= hnext_valid;
        hproj_seq <= hnext_seq;
      end
      hproj_projected <= project;
      if (read_ring) begin
        hnext_valid <= 1'b1;
        hnext_seq <= read_seq;
      end else if (shift) begin
        hnext_valid <= 1'b0;
      end
      write_seq <= write_seq_after;
      read_seq <= read_seq + 5'(read_ring);

      // Accumulated epoch
      if (acc) begin
        held_tail <= hproj_seq;
        if (look_acc_first) begin
          held_user <= look_acc_user;
          held_floor <= look_acc_floor;
          held_mu <= look_acc_mu;
        end
        held_groups <= groups_before_acc | (GROUPS'(1) << look_acc_group);
        if (look_acc_first) begin
          held_mask <= '0;
        end
      end
      held_valid <= held_after;

      // Window
      if (window_pop) begin
        window_valid[window_head[2:0]] <= 1'b0;
        window_head <= window_head + 5'd1;
      end
      if (project) begin
        window_valid[candidate_seq[2:0]] <= 1'b1;
      end
      window_count <= window_after + 4'(project);

      // Plan
      plan_shift <= shift;
      plan_proj <= project;
      plan_acc <= acc;
      plan_acc_first <= look_acc_first;
      plan_acc_last <= acc_last;
      plan_spill <= spill;
      plan_expand <= expand;
      plan_write <= write_ring;
      plan_read <= read_ring;
    end else if (saturated_mark && !plan_acc_last) begin
      held_mask[plan_acc_group] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      if (project) begin
        window_user[candidate_seq[2:0]] <= look_candidate_user;
      end
      plan_proj_user <= look_candidate_user;
      plan_proj_group <= look_candidate_group;
      plan_acc_user <= look_acc_user;
      plan_acc_mu <= look_acc_mu;
      plan_acc_group <= look_acc_group;
      plan_spill_entry <= queue_push_index;
      plan_expand_user <= look_expand_user;
      plan_expand_group <= look_expand_group;
      plan_write_buffer <= look_write_buffer;
      plan_write_slot <= write_seq[3:0];
      plan_read_slot <= read_seq[3:0];
    end
  end

  // Spill writes follow an ACC-last or SPILL by the slice's spill latency,
  // the second half one slot after the first
  localparam int SPILL_LINE = LAT_SPILL + SLOT_CYCLES;

  typedef struct packed {
    logic       valid;
    logic [2:0] entry;
    logic [1:0] col;
  } spill_write_t;

  spill_write_t spill_line [SPILL_LINE];
  logic         spill_issue;

  assign spill_issue = running & (slot.role == ROLE_ACC) & ((plan_acc & plan_acc_last) | plan_spill);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < SPILL_LINE; i++) begin
        spill_line[i] <= '0;
      end
    end else begin
      spill_line[0] <= '{spill_issue, plan_spill_entry, slot_col};
      for (int i = 1; i < SPILL_LINE; i++) begin
        spill_line[i] <= spill_line[i-1];
      end
    end
  end

  spill_write_t spill_first;
  spill_write_t spill_second;

  assign spill_first = spill_line[LAT_SPILL - 1];
  assign spill_second = spill_line[SPILL_LINE - 1];
  assign queue_mark = spill_second.valid;
  assign queue_mark_index = spill_second.entry;
  assign queue_mark_col = spill_second.col;

  // Command assembly
  reduce_kind_t tag_kind;
  logic         tag_valid;
  logic         tag_ctx;
  logic [1:0]   tag_col;

  always_comb begin
    cmd = '0;
    cmd.lop = LOP_NOP;
    cmd.pop = POP_NONE;
    cmd_init = 1'b0;
    tag_valid = 1'b0;
    tag_kind = RED_PROJ;
    tag_ctx = 1'b0;
    tag_col = slot_col;

    if (sweeping) begin
      cmd.lop = LOP_INIT_ZERO;
      cmd.user = sweep_count[7:2];
      cmd.col = sweep_count[1:0];
      cmd_init = 1'b1;
    end else if (running) begin

      // Lane operation of the slot
      case (slot.role)
        ROLE_PROJ: begin
          cmd.hshift = plan_shift & (phase == PHASE_BITS'(HSHIFT_CYCLE));
          if (plan_proj) begin
            cmd.lop = LOP_PROJ;
            cmd.user = plan_proj_user;
            cmd.col = slot_col;
            tag_valid = 1'b1;
            tag_kind = RED_PROJ;
          end
        end
        ROLE_ACC: begin
          if (plan_acc) begin
            cmd.lop = LOP_ACC;
            cmd.user = plan_acc_user;
            cmd.col = slot_col;
            cmd.first = plan_acc_first;
            cmd.last = plan_acc_last;
            cmd.mu = plan_acc_mu;
          end else if (plan_spill) begin
            cmd.lop = LOP_SPILL;
            cmd.col = slot_col;
          end
        end
        ROLE_EXP: begin
          if (plan_expand) begin
            cmd.lop = LOP_EXP;
            cmd.user = plan_expand_user;
            cmd.col = slot_col;
          end
        end
        ROLE_MGS: begin
          if (mgs_valid) begin
            cmd.lop = mgs_lop;
            cmd.ctx = mgs_ctx;
            cmd.col = mgs_col;
            tag_valid = mgs_tag_valid;
            tag_kind = mgs_tag_kind;
            tag_ctx = mgs_ctx;
            tag_col = mgs_col;
          end
          cmd.commit = mgs_commit;
          cmd.commit_ctx = mgs_commit_ctx;
          cmd.commit_col = mgs_commit_col;
          if (mgs_commit) begin
            cmd.user = mgs_commit_user;
          end
        end
        default: begin
        end
      endcase

      // Working-store port operation of the cycle
      if (spill_first.valid) begin
        cmd.pop = POP_SPILL_WR;
        cmd.half = 1'b0;
        cmd.waddr = SPILL_BASE + {1'b0, spill_first.entry, spill_first.col, 1'b0};
      end else if (spill_second.valid) begin
        cmd.pop = POP_SPILL_WR;
        cmd.half = 1'b1;
        cmd.waddr = SPILL_BASE + {1'b0, spill_second.entry, spill_second.col, 1'b1};
      end else if (load_valid) begin
        cmd.pop = POP_WLOAD;
        cmd.psel = load_ctx;
        cmd.pcol = load_col;
        cmd.half = load_half;
        cmd.waddr = load_addr;
      end else if (snap_write_cycle && plan_write) begin
        cmd.pop = POP_SNAP_WR;
        cmd.psel = plan_write_buffer;
        cmd.half = port_half;
        cmd.waddr = {2'b00, plan_write_slot, port_half};
      end else if (h_read_cycle && plan_read) begin
        cmd.pop = POP_H_RD;
        cmd.half = port_half;
        cmd.waddr = {2'b00, plan_read_slot, port_half};
      end
    end
  end

  assign cmd_valid = sweeping | running;

  // Coefficient of the cycle: p before each expansion, else the reduction's
  always_comb begin
    coef_valid = reduce_coef_valid;
    coef_sel = reduce_coef_sel;
    coef_data = reduce_coef_data;
    coef_exp = reduce_coef_exp;
    if (running && p_slot.role == ROLE_EXP && plan_expand) begin
      coef_valid = 1'b1;
      coef_sel = COEF_P + {2'b00, p_slot.col};
      coef_data = p_store[p_index][32*p_slot.col +: 32];
      coef_exp = 8'd0;
    end
  end

  // Tag for the reduction, in step with the slice command registers
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= tag_kind;
    issue_ctx <= tag_ctx;
    issue_col <= tag_col;
    issue_user <= plan_proj_user;
    issue_group <= plan_proj_group;
  end

  // Snapshot buffer release, with the second snapshot write, and prediction metadata
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_release <= 1'b0;
      meta_valid <= 1'b0;
    end else begin
      snap_release <= running & (phase == PHASE_BITS'(SNAP_WRITE_CYCLE1)) & plan_write;
      meta_valid <= running & (phase == '0) & plan_expand;
    end
  end

  always_ff @(posedge clk) begin
    snap_release_buf <= plan_write_buffer;
    meta_user <= plan_expand_user;
    meta_group <= plan_expand_group;
  end

  // Step latency checks on the issued commands: a projection step from PROJ_R
  // to its column seen, and a normalization step from NORM_R to its scaled column
  lane_op_t   issued_lop;
  logic       issued_ctx;
  logic [1:0] issued_col;
  logic [5:0] projection_age [2][4];
  logic [5:0] normalization_age [2];

  always_ff @(posedge clk) begin
    issued_lop <= cmd.lop;
    issued_ctx <= cmd.ctx;
    issued_col <= cmd.col;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        normalization_age[c] <= '0;
        for (int k = 0; k < 4; k++) begin
          projection_age[c][k] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (issue_valid && issue_kind == RED_NORM_AFTER && issue_ctx == c[0]) begin
          normalization_age[c] <= 6'd1;
        end else if ((issued_lop == LOP_NORM_S && issued_ctx == c[0]) || (drop_valid && drop && drop_ctx == c[0])) begin
          normalization_age[c] <= '0;
        end else if (normalization_age[c] != '0) begin
          normalization_age[c] <= normalization_age[c] + 6'd1;
        end
        for (int k = 0; k < 4; k++) begin
          if (issue_valid && issue_kind == RED_PROJ_R && issue_ctx == c[0] && issue_col == 2'(k)) begin
            projection_age[c][k] <= 6'd1;
          end else if (issued_lop == LOP_PROJ_U && issued_ctx == c[0] && issued_col == 2'(k)) begin
            projection_age[c][k] <= '0;
          end else if (projection_age[c][k] != '0) begin
            projection_age[c][k] <= projection_age[c][k] + 6'd1;
          end
        end
      end
    end
  end

  // Port requests of the cycle, at most one of which may be served
  logic [4:0] port_requests;

  assign port_requests = {spill_first.valid,
                          spill_second.valid,
                          load_valid,
                          snap_write_cycle & plan_write & running,
                          h_read_cycle & plan_read & running};

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      // Frame map assumptions on the slice latencies
      assert (LANES == 8 || LANES == 4)
        else $error("the frame map is built for four or eight lanes");
      assert (H_READ_CYCLE1 + LAT_HRD <= FRAME_CYCLES + HSHIFT_CYCLE)
        else $error("the second H_RD does not finish before the next hshift");
      for (int p = 0; p < FRAME_CYCLES; p++) begin
        for (int d = 1; d < LAT_WLOAD; d++) begin
          assert (!(frame_slot(PHASE_BITS'(p)).role == ROLE_MGS && frame_slot(PHASE_BITS'(p + d)).role == ROLE_MGS))
            else $error("MGS slots closer than a context load takes");
        end
      end
      assert ((port_requests & (port_requests - 5'd1)) == 5'd0)
        else $error("working-store port requests collide: %b", port_requests);
      assert (!(running && slot.role != ROLE_MGS && (mgs_valid || mgs_commit || load_valid)))
        else $error("MGS operation outside an MGS slot");
      for (int c = 0; c < 2; c++) begin
        assert (normalization_age[c] == '0 || int'(normalization_age[c]) + LAT_UPDATE <= NORMALIZATION_STEP_LIMIT)
          else $error("normalization step of context %0d over %0d cycles", c, NORMALIZATION_STEP_LIMIT);
        for (int k = 0; k < 4; k++) begin
          assert (projection_age[c][k] == '0 || int'(projection_age[c][k]) + LAT_UPDATE <= PROJECTION_STEP_LIMIT)
            else $error("projection step of context %0d column %0d over %0d cycles", c, k, PROJECTION_STEP_LIMIT);
        end
      end
      assert (!(reduce_coef_valid && running && p_slot.role == ROLE_EXP && plan_expand))
        else $error("prediction and reduction coefficients in the same cycle");
      for (int i = 0; i <= SLOT_CYCLES + 1; i++) begin
        assert (!(spill_issue && spill_line[i].valid))
          else $error("spill register overwritten before it was written out");
      end
      assert (!(p_valid && p_count == 4'(EXPAND_DEPTH)))
        else $error("prediction store overflow");
      assert (!(decide && plan_expand && p_count == 4'd0))
        else $error("expansion frame without its prediction");
      assert (!(decide && project && !look_candidate_first && !held_after))
        else $error("projection of a continuing epoch without its accumulators");
      for (int r = 0; r < 2; r++) begin
        assert (!(decide && project && rotation_busy[r] && rotation_user[r] == look_candidate_user))
          else $error("projection for user %0d while a history rotation of that user is queued", look_candidate_user);
      end
      for (int r = 2; r < 4; r++) begin
        assert (!(decide && project && rotation_busy[r] && rotation_user[r] == look_candidate_user))
          else $error("projection for user %0d while a history rotation of that user is running", look_candidate_user);
      end
      assert (!(saturation_known && (decide || !plan_acc)))
        else $error("projection result outside the accumulation frame of its snapshot");
    end
  end

endmodule
