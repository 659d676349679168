// AR prediction: p[k] = sat16(rnd(sum over i of a[u][i] * x_i[k], 13)) for the four
// coefficients of each snapshot, with x_1 = c and x_2..x_4 read from the history store.
// A job reads the user's four taps and three history slots in one burst, feeds four
// complex MACs (one per coefficient) a tap at a time, writes c to the oldest slot and
// the saturation excess d to the slot it read last, and advances the slot pointer.
// Tap loads use the tap store only between job bursts. The history rotation shares
// the MACs and the history store in the cycles that jobs leave, with accumulators of
// its own.
module cpe_ar_unit
  import cpe_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             init_start,
  output logic             init_done,

  input  logic             c_valid,
  input  logic [1:0]       c_col,
  input  logic [31:0]      c_data,
  input  logic [31:0]      c_excess,
  input  logic [5:0]       c_user,
  input  logic [2:0]       c_group,

  output logic             p_valid,
  output logic [3:0][31:0] p_data,

  input  logic             tap_load_valid,
  input  logic [5:0]       tap_load_user,
  input  logic [3:0][31:0] tap_load_taps,
  output logic             tap_load_ready,

  // MGS coefficients, registered at the top
  input  logic             mgs_valid,
  input  logic             mgs_root,
  input  logic             mgs_ctx,
  input  logic [1:0]       mgs_col,
  input  logic [31:0]      mgs_data,
  input  logic [7:0]       mgs_exp,

  // history rotation
  input  logic [1:0]              rotate_request,
  input  logic [1:0][5:0]         rotate_user,
  input  logic [1:0][4:0]         rotate_mu,
  input  logic [1:0][GROUPS-1:0]  rotate_groups,
  input  logic [1:0][GROUPS-1:0]  rotate_mask,
  output logic [1:0]              rotation_hold,
  output logic [3:0]              rotation_busy,
  output logic [3:0][5:0]         rotation_user
);

  // The rotation's start sums u c^H over eight groups and the mu term, up to 2^36
  localparam int ACC_WIDTH = 37;

  // sat16(rnd(x, 13))
  function automatic logic [15:0] round_saturate(input logic signed [ACC_WIDTH-1:0] value);
    logic signed [ACC_WIDTH-14:0] rounded;
    rounded = (ACC_WIDTH-13)'((value + ACC_WIDTH'(4096)) >>> 13);
    if (rounded > 32767) begin
      return 16'sd32767;
    end else if (rounded < -32767) begin
      return -16'sd32767;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // Coefficient collection
  logic [2:0][31:0] collect_c;
  logic [2:0][31:0] collect_d;
  logic [5:0]       collect_user;
  logic [2:0]       collect_group;
  logic             snapshot_in;

  always_ff @(posedge clk) begin
    if (c_valid && c_col != 2'd3) begin
      collect_c[c_col] <= c_data;
      collect_d[c_col] <= c_excess;
    end
    if (c_valid && c_col == 2'd0) begin
      collect_user <= c_user;
      collect_group <= c_group;
    end
  end

  assign snapshot_in = c_valid & (c_col == 2'd3);

  // Job registers
  logic [3:0][31:0] job_c;
  logic [3:0][31:0] job_d;
  logic [5:0]       job_user;
  logic [2:0]       job_group;
  logic             job_pending;
  logic             job_start;
  logic [2:0]       job_step;
  logic             job_active;

  always_ff @(posedge clk) begin
    if (snapshot_in) begin
      job_c <= {c_data, collect_c};
      job_d <= {c_excess, collect_d};
      job_user <= collect_user;
      job_group <= collect_group;
    end
  end

  // Tap store bursts
  // A burst is four back-to-back accesses of one user: the job's reads or a tap load's
  // writes. Bursts never overlap, so a job sees one whole set of taps.
  logic             init_active;
  logic [7:0]       init_count;
  logic [2:0]       burst_left;
  logic             burst_write;
  logic [5:0]       burst_user;
  logic [3:0][31:0] load_taps;
  logic             load_start;
  logic [1:0]       burst_tap;

  // A job waits while a rotated slot is due in the cycles of its history accesses
  logic rotation_write_due;

  assign job_start = job_pending & (burst_left == 3'd0) & ~init_active & ~rotation_write_due;
  assign tap_load_ready = init_done & (burst_left == 3'd0) & ~job_pending;
  assign load_start = tap_load_valid & tap_load_ready;
  assign burst_tap = 2'(3'd4 - burst_left);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_pending <= 1'b0;
      burst_left <= '0;
      burst_write <= 1'b0;
    end else begin
      if (snapshot_in) begin
        job_pending <= 1'b1;
      end else if (job_start) begin
        job_pending <= 1'b0;
      end

      if (job_start) begin
        burst_left <= 3'd4;
        burst_write <= 1'b0;
      end else if (load_start) begin
        burst_left <= 3'd4;
        burst_write <= 1'b1;
      end else if (burst_left != 3'd0) begin
        burst_left <= burst_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      burst_user <= job_user;
    end else if (load_start) begin
      burst_user <= tap_load_user;
      load_taps <= tap_load_taps;
    end
  end

  // Initialization sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b0;
      init_done <= 1'b0;
      init_count <= '0;
    end else if (init_start) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
      init_count <= 8'd1;
    end else if (init_active) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Job sequence
  // Step k is cycle s+k after the start cycle s. Tap j and history slot ptr-j are on
  // the SRAM pins in cycle s+2+j, so both words arrive together in s+4+j. c goes to
  // slot ptr ahead of the reads, from the start cycle, and d to slot ptr+1 in step 5,
  // after x4 has been read from it. Both writes then fall in cycles that a job already
  // keeps the rotation's reads out of.
  logic [1:0] job_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      job_step <= '0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job_step <= 3'd1;
    end else if (job_active) begin
      job_step <= job_step + 3'd1;
      if (job_step == 3'd7) begin
        job_active <= 1'b0;
      end
    end
  end

  // Slot pointers
  logic [USERS*GROUPS-1:0][1:0] pointer;

  // The pointer is looked up with the coefficients, so that the start cycle can
  // write c. The group's previous job has advanced it by then.
  always_ff @(posedge clk) begin
    if (snapshot_in) begin
      job_pointer <= pointer[{collect_user, collect_group}];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      pointer <= '0;
    end else if (job_active && job_step == 3'd1) begin
      pointer[{job_user, job_group}] <= job_pointer + 2'd1;
    end
  end

  // SRAM request registers
  logic              tap_ce;
  logic              tap_we;
  logic [7:0]        tap_addr;
  logic [31:0]       tap_wdata;
  logic [31:0]       tap_rdata;
  logic [GROUPS-1:0] history_ce;
  logic              history_we;
  logic [7:0]        history_addr;
  logic [127:0]      history_wdata;
  logic [GROUPS-1:0][127:0] history_rdata;
  logic              history_read_step;
  logic              job_history;
  logic              job_excess;
  logic [127:0]      job_word;
  logic              rotation_read;
  logic [2:0]        rotation_read_group;
  logic [7:0]        rotation_read_addr;
  logic              rotation_write;
  logic [2:0]        rotation_write_group;
  logic [7:0]        rotation_write_addr;
  logic [127:0]      rotation_write_data;

  assign history_read_step = job_active & (job_step >= 3'd2) & (job_step <= 3'd4);
  assign job_history = job_start | history_read_step | (job_active & (job_step == 3'd5));

  always_ff @(posedge clk) begin
    job_excess <= job_active & (job_step == 3'd4);
  end

  assign job_word = job_excess ? job_d : job_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_ce <= 1'b0;
      tap_we <= 1'b0;
      history_ce <= '0;
      history_we <= 1'b0;
    end else if (init_start || init_active) begin
      tap_ce <= 1'b1;
      tap_we <= 1'b1;
      history_ce <= '1;
      history_we <= 1'b1;
    end else begin
      tap_ce <= (burst_left != 3'd0);
      tap_we <= burst_write;
      history_ce <= '0;
      history_we <= 1'b0;
      if (job_history) begin
        history_ce[job_group] <= 1'b1;
        history_we <= ~history_read_step;
      end else if (rotation_write) begin
        history_ce[rotation_write_group] <= 1'b1;
        history_we <= 1'b1;
      end else if (rotation_read) begin
        history_ce[rotation_read_group] <= 1'b1;
      end
    end
  end

  // Addresses and write data
  logic [7:0]  init_address;
  logic [1:0]  history_slot;

  assign init_address = init_start ? 8'd0 : init_count;
  always_comb begin
    if (job_start) begin
      history_slot = job_pointer;
    end else if (job_step == 3'd5) begin
      history_slot = job_pointer + 2'd1;
    end else begin
      history_slot = job_pointer - 2'(job_step - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (init_start || init_active) begin
      tap_addr <= init_address;
      tap_wdata <= (init_address[1:0] == 2'd0) ? 32'h0000_2000 : 32'h0;
      history_addr <= init_address;
      history_wdata <= '0;
    end else begin
      tap_addr <= {burst_user, burst_tap};
      tap_wdata <= load_taps[burst_tap];
      history_addr <= {job_user, history_slot};
      history_wdata <= job_word;
      if (!job_history && rotation_write) begin
        history_addr <= rotation_write_addr;
        history_wdata <= rotation_write_data;
      end else if (!job_history && rotation_read) begin
        history_addr <= rotation_read_addr;
      end
    end
  end

  cpe_sram_256x32 u_taps (
    .clk   (clk),
    .ce    (tap_ce),
    .we    (tap_we),
    .addr  (tap_addr),
    .wdata (tap_wdata),
    .rdata (tap_rdata)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_history
    cpe_sram_256x128 u_history (
      .clk   (clk),
      .ce    (history_ce[g]),
      .we    (history_we),
      .addr  (history_addr),
      .wdata (history_wdata),
      .rdata (history_rdata[g])
    );
  end

  // History rotation
  // A rotation operation loads its operands four cycles after its issue, so it
  // keeps off a job's start and steps 1 to 3 (operands in steps 4 to 7), and
  // off steps 4 and 5 too when it reads the history (job requests). The
  // operation that ends a rotated slot waits while a job is pending, so that
  // the slots' writes drain and leave the job its history cycles.
  logic                    rotation_free;
  logic                    rotation_free_read;
  logic                    rotation_free_write;
  logic [5:0]              rotation_active_user;
  logic [GROUPS-1:0][1:0]  rotation_pointers;
  logic                    rotation_operand;
  logic [127:0]            operand_word;
  logic [31:0]             rotation_tap;
  logic [3:0][31:0]        rotation_x;
  logic                    rotation_first;
  logic                    rotation_diagonal;
  logic [1:0]              rotation_column;
  logic [4:0]              rotation_mu;
  logic signed [ACC_WIDTH-1:0] rotation_accumulator_i [COLUMNS];
  logic signed [ACC_WIDTH-1:0] rotation_accumulator_q [COLUMNS];
  logic [3:0][ACC_WIDTH-1:0]   rotation_sum_i;
  logic [3:0][ACC_WIDTH-1:0]   rotation_sum_q;

  assign rotation_free = ~(job_active & (job_step >= 3'd1) & (job_step <= 3'd3)) & ~job_start & ~init_start & ~init_active;
  assign rotation_free_read = rotation_free & ~(job_active & (job_step >= 3'd4) & (job_step <= 3'd5));
  assign rotation_free_write = ~job_pending;

  for (genvar g = 0; g < GROUPS; g++) begin : g_rotation_pointer
    assign rotation_pointers[g] = pointer[{rotation_active_user, 3'(g)}];
  end

  for (genvar k = 0; k < COLUMNS; k++) begin : g_rotation_sum
    assign rotation_sum_i[k] = rotation_accumulator_i[k];
    assign rotation_sum_q[k] = rotation_accumulator_q[k];
  end

  assign operand_word = history_rdata[job_group];

  cpe_history_rotation u_rotation (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .coef_valid       (mgs_valid),
    .coef_root        (mgs_root),
    .coef_ctx         (mgs_ctx),
    .coef_col         (mgs_col),
    .coef_data        (mgs_data),
    .coef_exp         (mgs_exp),
    .request          (rotate_request),
    .request_user     (rotate_user),
    .request_mu       (rotate_mu),
    .request_groups   (rotate_groups),
    .request_mask     (rotate_mask),
    .hold             (rotation_hold),
    .busy             (rotation_busy),
    .busy_user        (rotation_user),
    .free             (rotation_free),
    .free_read        (rotation_free_read),
    .free_write       (rotation_free_write),
    .active_user      (rotation_active_user),
    .pointers         (rotation_pointers),
    .read_valid       (rotation_read),
    .read_group       (rotation_read_group),
    .read_addr        (rotation_read_addr),
    .write_valid      (rotation_write),
    .write_group      (rotation_write_group),
    .write_addr       (rotation_write_addr),
    .write_data       (rotation_write_data),
    .write_due        (rotation_write_due),
    .operand_valid    (rotation_operand),
    .history_word     (history_rdata),
    .operand_tap      (rotation_tap),
    .operand_x        (rotation_x),
    .operand_first    (rotation_first),
    .operand_diagonal (rotation_diagonal),
    .operand_column   (rotation_column),
    .operand_mu       (rotation_mu),
    .accumulator_i    (rotation_sum_i),
    .accumulator_q    (rotation_sum_q)
  );

  // MAC pipeline control
  // Operands are taken in steps 4 to 7, tap 0 with c itself and taps 1 to 3 with the
  // history words. Each load bit marks the cycle in which that stage loads, and the
  // owner bits tell which accumulators a stage feeds.
  logic       operand_load;
  logic       mac_load;
  logic       operand_first;
  logic       operand_owner;
  logic       operand_diagonal;
  logic [1:0] operand_column;
  logic [4:0] operand_mu;
  logic       stage1_load;
  logic       stage1_first;
  logic       stage1_owner;
  logic       stage1_diagonal;
  logic [1:0] stage1_column;
  logic [4:0] stage1_mu;
  logic       stage2_load;
  logic       stage2_owner;
  logic [3:0] stage2_keep_job;
  logic [3:0] stage2_keep_rotation;
  logic [3:0] stage2_seed;
  logic [ACC_WIDTH-1:0] stage2_start;
  logic       accumulate_load;
  logic       round_load;
  logic [3:0] last_tap;

  assign operand_load = job_active & (job_step >= 3'd4);
  assign mac_load = operand_load | rotation_operand;
  assign round_load = last_tap[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_load <= 1'b0;
      stage2_load <= 1'b0;
      accumulate_load <= 1'b0;
      last_tap <= '0;
      p_valid <= 1'b0;
    end else begin
      stage1_load <= mac_load;
      stage2_load <= stage1_load;
      accumulate_load <= stage2_load;
      last_tap <= {last_tap[2:0], operand_load & (job_step == 3'd7)};
      p_valid <= round_load;
    end
  end

  // Clock gates
  logic operand_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic accumulate_clk;
  logic rotation_accumulate_clk;
  logic round_clk;

  cpe_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (mac_load | rst),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  cpe_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (stage1_load | rst),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  cpe_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage2_load | rst),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  cpe_clock_gate u_accumulate_gate (
    .clk     (clk),
    .en      ((accumulate_load & ~stage2_owner) | rst),
    .test_en (scan_en),
    .gclk    (accumulate_clk)
  );

  cpe_clock_gate u_rotation_accumulate_gate (
    .clk     (clk),
    .en      ((accumulate_load & stage2_owner) | rst),
    .test_en (scan_en),
    .gclk    (rotation_accumulate_clk)
  );

  cpe_clock_gate u_round_gate (
    .clk     (clk),
    .en      (round_load | rst),
    .test_en (scan_en),
    .gclk    (round_clk)
  );

  // Operands
  logic [31:0]      operand_tap;
  logic [3:0][31:0] operand_x;

  always_ff @(posedge operand_clk) begin
    operand_owner <= ~operand_load;
    if (operand_load) begin
      operand_tap <= tap_rdata;
      operand_first <= (job_step == 3'd4);
      operand_diagonal <= 1'b0;
      if (job_step == 3'd4) begin
        operand_x <= job_c;
      end else begin
        operand_x <= operand_word;
      end
    end else begin
      operand_tap <= rotation_tap;
      operand_first <= rotation_first;
      operand_diagonal <= rotation_diagonal;
      operand_x <= rotation_x;
    end
    operand_column <= rotation_column;
    operand_mu <= rotation_mu;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_first <= operand_first;
    stage1_owner <= operand_owner;
    stage1_diagonal <= operand_diagonal;
    stage1_column <= operand_column;
    stage1_mu <= operand_mu;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_owner <= stage1_owner;
    for (int k = 0; k < COLUMNS; k++) begin
      stage2_keep_job[k] <= ~stage1_owner & ~stage1_first;
      stage2_keep_rotation[k] <= stage1_owner & ~stage1_first;
      stage2_seed[k] <= stage1_owner & stage1_first & stage1_diagonal & (stage1_column == 2'(k));
    end
    stage2_start <= ACC_WIDTH'(1) << (6'(stage1_mu) + 6'd12);
  end

  // Complex MACs
  logic signed [ACC_WIDTH-1:0] accumulator_i [COLUMNS];
  logic signed [ACC_WIDTH-1:0] accumulator_q [COLUMNS];

  for (genvar k = 0; k < COLUMNS; k++) begin : g_mac
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;

    assign tap_i = operand_tap[15:0];
    assign tap_q = operand_tap[31:16];
    assign x_i = operand_x[k][15:0];
    assign x_q = operand_x[k][31:16];

    // Multiply, first stage: each product in two halves of x
    // Products in order: tap_i*x_i, tap_q*x_q, tap_i*x_q, tap_q*x_i.
    logic signed [24:0] half_low [4];
    logic signed [23:0] half_high [4];
    logic signed [15:0] left [4];
    logic signed [15:0] right [4];

    assign left = '{tap_i, tap_q, tap_i, tap_q};
    assign right = '{x_i, x_q, x_q, x_i};

    always_ff @(posedge stage1_clk) begin
      for (int n = 0; n < 4; n++) begin
        half_low[n] <= left[n] * $signed({1'b0, right[n][7:0]});
        half_high[n] <= left[n] * $signed(right[n][15:8]);
      end
    end

    // Multiply, second stage
    logic signed [31:0] product [4];

    always_ff @(posedge stage2_clk) begin
      for (int n = 0; n < 4; n++) begin
        product[n] <= (32'(half_high[n]) <<< 8) + 32'(half_low[n]);
      end
    end

    // Accumulate
    // The job's and the rotation's accumulators share one adder, because only
    // one of them loads in a cycle, and two adders on the product registers
    // missed the clock. Each column has its own copy of the select bits, so
    // that no register drives the base of all four columns. A rotation's first
    // product on the diagonal starts from 2^(MU+12), the mu term of C.
    logic signed [ACC_WIDTH-1:0] base_i;
    logic signed [ACC_WIDTH-1:0] base_q;
    logic signed [ACC_WIDTH-1:0] sum_i;
    logic signed [ACC_WIDTH-1:0] sum_q;

    assign base_i = ({ACC_WIDTH{stage2_keep_job[k]}} & accumulator_i[k])
                  | ({ACC_WIDTH{stage2_keep_rotation[k]}} & rotation_accumulator_i[k])
                  | ({ACC_WIDTH{stage2_seed[k]}} & stage2_start);
    assign base_q = ({ACC_WIDTH{stage2_keep_job[k]}} & accumulator_q[k])
                  | ({ACC_WIDTH{stage2_keep_rotation[k]}} & rotation_accumulator_q[k]);
    assign sum_i = base_i + ACC_WIDTH'(product[0]) - ACC_WIDTH'(product[1]);
    assign sum_q = base_q + ACC_WIDTH'(product[2]) + ACC_WIDTH'(product[3]);

    always_ff @(posedge accumulate_clk) begin
      accumulator_i[k] <= sum_i;
      accumulator_q[k] <= sum_q;
    end

    always_ff @(posedge rotation_accumulate_clk) begin
      rotation_accumulator_i[k] <= sum_i;
      rotation_accumulator_q[k] <= sum_q;
    end

    // Round and saturate
    always_ff @(posedge round_clk) begin
      p_data[k] <= {round_saturate(accumulator_q[k]), round_saturate(accumulator_i[k])};
    end
  end

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(c_valid && (init_start || init_active)))
        else $error("coefficient during the initialization sweep");
      assert (!(snapshot_in && (job_pending || (job_active && job_step <= 3'd5))))
        else $error("snapshot coefficients arrived while the previous job still holds them");
      assert (!(tap_load_valid && !init_done))
        else $error("tap load before the initialization sweep ended");
      assert (!(operand_load && rotation_operand))
        else $error("job and history rotation load the MAC operands in one cycle");
      assert (!(job_history && (rotation_read || rotation_write)) && !(rotation_read && rotation_write))
        else $error("history store requests collide");
      for (int r = 0; r < 4; r++) begin
        assert (!(job_start && rotation_busy[r] && job_user == rotation_user[r]))
          else $error("AR job of user %0d while its history waits for or is in a rotation", job_user);
      end
    end
  end

endmodule
