// Four-way reduction of the slices' partial inner products
//
// Partials come back a fixed number of cycles after their command, so the
// sequencer's tag for each command rides a delay line and meets its partials
// at the capture registers. The first stage shifts every partial to the
// largest exponent, the second adds, and the third rounds: a projection to c
// and its excess d, a projection coefficient to (rm, ER), a norm either into
// the store of "before" norms or into the drop test and the reciprocal square
// root.
module cpe_reduce
  import cpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // tag of the command in the slice command registers
  input  logic                    issue_valid,
  input  reduce_kind_t            issue_kind,
  input  logic                    issue_ctx,
  input  logic [1:0]              issue_col,
  input  logic [5:0]              issue_user,
  input  logic [2:0]              issue_group,

  // partials from the capture registers
  input  logic [SLICES-1:0]       part_valid,
  input  logic [SLICES-1:0][79:0] part_data,
  input  logic [SLICES-1:0][7:0]  part_exp,

  // norm floor of each context
  input  logic [1:0][3:0]         floor_shift,

  // coefficient for the slices, to the coef registers
  output logic                    coef_valid,
  output logic [3:0]              coef_sel,
  output logic [31:0]             coef_data,
  output logic [7:0]              coef_exp,
  output logic                    coef_root,

  // projection to the AR unit, to its input registers
  output logic                    c_valid,
  output logic [1:0]              c_col,
  output logic [31:0]             c_data,
  output logic [31:0]             c_excess,
  output logic                    c_saturated,
  output logic [5:0]              c_user,
  output logic [2:0]              c_group,

  // norm-floor test of a normalization
  output logic                    drop_valid,
  output logic                    drop_ctx,
  output logic                    drop
);

  localparam int CAPTURE_DELAY = LAT_PART + 2;

  typedef struct packed {
    logic         valid;
    reduce_kind_t kind;
    logic         ctx;
    logic [1:0]   col;
    logic [5:0]   user;
    logic [2:0]   group;
  } tag_t;

  // Tag delay line to the capture registers
  tag_t tag_line [CAPTURE_DELAY];
  tag_t tag0;
  tag_t tag1;
  tag_t tag2;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < CAPTURE_DELAY; i++) begin
        tag_line[i] <= '0;
      end
    end else begin
      tag_line[0] <= '{issue_valid, issue_kind, issue_ctx, issue_col, issue_user, issue_group};
      for (int i = 1; i < CAPTURE_DELAY; i++) begin
        tag_line[i] <= tag_line[i-1];
      end
    end
  end

  assign tag0 = tag_line[CAPTURE_DELAY-1];

  // Stage 1: largest exponent, and each partial shifted to it. The pairwise
  // differences are formed at once and the largest exponent picks its row, to
  // keep the shift amounts early.
  logic signed [8:0] difference [SLICES][SLICES];
  logic [SLICES-1:0] largest;
  logic        [7:0] exponent_max;
  logic        [8:0] shift_amount [SLICES];
  logic        [5:0] align [SLICES];
  logic       [41:0] aligned_i [SLICES];
  logic       [41:0] aligned_q [SLICES];
  logic        [7:0] exponent1;
  logic       [41:0] aligned1_i [SLICES];
  logic       [41:0] aligned1_q [SLICES];
  logic              clk_stage1;

  always_comb begin
    for (int t = 0; t < SLICES; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        difference[t][s] = 9'(signed'(part_exp[t])) - 9'(signed'(part_exp[s]));
      end
    end

    // ties go to the lowest slice
    for (int t = 0; t < SLICES; t++) begin
      largest[t] = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if (s < t && difference[t][s] <= 0) begin
          largest[t] = 1'b0;
        end
        if (s > t && difference[t][s] < 0) begin
          largest[t] = 1'b0;
        end
      end
    end

    exponent_max = '0;
    for (int t = 0; t < SLICES; t++) begin
      exponent_max = exponent_max | (part_exp[t] & {8{largest[t]}});
    end

    for (int s = 0; s < SLICES; s++) begin
      shift_amount[s] = '0;
      for (int t = 0; t < SLICES; t++) begin
        if (t != s) begin
          shift_amount[s] = shift_amount[s] | (difference[t][s] & {9{largest[t]}});
        end
      end
      align[s] = (shift_amount[s] > 9'd63) ? 6'd63 : shift_amount[s][5:0];
      aligned_i[s] = 42'(signed'(part_data[s][39:0]) >>> align[s]);
      aligned_q[s] = 42'(signed'(part_data[s][79:40]) >>> align[s]);
    end
  end

  cpe_clock_gate u_gate1 (.clk(clk), .en(tag0.valid | rst), .test_en(scan_en), .gclk(clk_stage1));

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1 <= '0;
    end else begin
      tag1 <= tag0;
    end
  end

  always_ff @(posedge clk_stage1) begin
    exponent1 <= exponent_max;
    for (int s = 0; s < SLICES; s++) begin
      aligned1_i[s] <= aligned_i[s];
      aligned1_q[s] <= aligned_q[s];
    end
  end

  // Stage 2: four-way sum of the aligned partials, and the renormalizing
  // shift f = norm_shift(R) of a projection coefficient
  logic signed [41:0] sum_i;
  logic signed [41:0] sum_q;
  logic        [41:0] magnitude_mask;
  logic        [4:0]  renorm;
  logic signed [41:0] total_i;
  logic signed [41:0] total_q;
  logic        [7:0]  exponent2;
  logic        [4:0]  renorm2;
  logic               clk_stage2;

  assign sum_i = signed'(aligned1_i[0] + aligned1_i[1] + aligned1_i[2] + aligned1_i[3]);
  assign sum_q = signed'(aligned1_q[0] + aligned1_q[1] + aligned1_q[2] + aligned1_q[3]);
  assign magnitude_mask = (sum_i[41] ? ~sum_i : sum_i) | (sum_q[41] ? ~sum_q : sum_q);

  cpe_norm_shift #(.WIDTH(42)) u_renorm (.mask(magnitude_mask), .shift(renorm));

  cpe_clock_gate u_gate2 (.clk(clk), .en(tag1.valid | rst), .test_en(scan_en), .gclk(clk_stage2));

  always_ff @(posedge clk) begin
    if (rst) begin
      tag2 <= '0;
    end else begin
      tag2 <= tag1;
    end
  end

  always_ff @(posedge clk_stage2) begin
    total_i <= sum_i;
    total_q <= sum_q;
    exponent2 <= exponent1;
    renorm2 <= renorm;
  end

  // Stage 3a: projection c = sat16(rnd(S, 18))
  logic [15:0] c_i;
  logic [15:0] c_q;

  cpe_round_sat #(.WIDTH(42)) u_round_c_i (.value(total_i), .shift(5'd18), .result(c_i));
  cpe_round_sat #(.WIDTH(42)) u_round_c_q (.value(total_q), .shift(5'd18), .result(c_q));

  // Excess d = u - c of the unsaturated u = rnd(S, 18)
  // With h = floor(S / 2^17), u = floor((h + 1) / 2), so u - 32767 and
  // u + 32767 are (h - 65533) >> 1 and (h + 65535) >> 1. Each takes one adder
  // beside the clamp instead of following the rounding. |d| stays below 2^14.
  logic [1:0][15:0] excess;
  logic [1:0]       clamped;

  for (genvar h = 0; h < 2; h++) begin : g_excess
    logic signed [24:0] halves;
    logic signed [24:0] above;
    logic signed [24:0] below;
    logic               high;
    logic               low;

    assign halves = 25'((h == 0 ? total_i : total_q) >>> 17);
    assign above = halves - 25'sd65533;
    assign below = halves + 25'sd65535;
    assign high = (halves >= 25'sd65535);
    assign low = (halves < -25'sd65535);
    assign excess[h] = high ? above[16:1] : low ? below[16:1] : 16'd0;
    assign clamped[h] = high | low;
  end

  // Stage 3b: projection coefficient rm = sat16(rnd(R, f)), ER = E + f
  logic [15:0] rm_i;
  logic [15:0] rm_q;

  cpe_round_sat #(.WIDTH(42)) u_round_rm_i (.value(total_i), .shift(renorm2), .result(rm_i));
  cpe_round_sat #(.WIDTH(42)) u_round_rm_q (.value(total_q), .shift(renorm2), .result(rm_q));

  // Stage 3c: norms (N is nonnegative and below 2^40)
  logic        norm_pre;
  logic        norm_after;
  logic [39:0] norm;

  assign norm = total_i[39:0];
  assign norm_pre = tag2.valid & (tag2.kind == RED_NORM_PRE);
  assign norm_after = tag2.valid & (tag2.kind == RED_NORM_AFTER);

  // "Before" norms of columns 1 to 3 of each context
  logic [39:0] before_norm [2][4];
  logic [7:0]  before_exponent [2][4];

  for (genvar c = 0; c < 2; c++) begin : g_before_ctx
    assign before_norm[c][0] = '0;
    assign before_exponent[c][0] = '0;

    for (genvar k = 1; k < 4; k++) begin : g_before_col
      logic        write;
      logic        clk_before;
      logic [39:0] stored_norm;
      logic [7:0]  stored_exponent;

      assign write = norm_pre & (tag2.ctx == c[0]) & (tag2.col == k[1:0]);

      cpe_clock_gate u_gate (.clk(clk), .en(write | rst), .test_en(scan_en), .gclk(clk_before));

      always_ff @(posedge clk_before) begin
        stored_norm <= norm;
        stored_exponent <= exponent2;
      end

      assign before_norm[c][k] = stored_norm;
      assign before_exponent[c][k] = stored_exponent;
    end
  end

  // Drop test, stage 1: exponent difference D = E + 2 FLOOR - E_before
  logic               test_valid;
  logic               test_ctx;
  logic               test_zero;
  logic               test_floor;
  logic signed [9:0]  test_difference;
  logic        [39:0] test_after;
  logic        [39:0] test_before;
  logic               clk_test;

  cpe_clock_gate u_gate_test (.clk(clk), .en(norm_after | rst), .test_en(scan_en), .gclk(clk_test));

  always_ff @(posedge clk_test) begin
    test_ctx <= tag2.ctx;
    test_zero <= (norm == '0);
    test_floor <= (tag2.col != 2'd0);
    test_difference <= 10'(signed'(exponent2)) + 10'({floor_shift[tag2.ctx], 1'b0}) - 10'(signed'(before_exponent[tag2.ctx][tag2.col]));
    test_after <= norm;
    test_before <= before_norm[tag2.ctx][tag2.col];
  end

  // Drop test, stage 2: both sides brought to one scale
  logic        scale_valid;
  logic        scale_ctx;
  logic        scale_zero;
  logic        scale_floor;
  logic [80:0] scaled_after;
  logic [80:0] scaled_before;
  logic [5:0]  shift_after;
  logic [5:0]  shift_before;
  logic        clk_scale;

  assign shift_after = (test_difference > 10'sd41) ? 6'd41 : (test_difference < 0) ? 6'd0 : test_difference[5:0];
  assign shift_before = (test_difference < -10'sd41) ? 6'd41 : (test_difference > 0) ? 6'd0 : 6'(-test_difference);

  cpe_clock_gate u_gate_scale (.clk(clk), .en(test_valid | rst), .test_en(scan_en), .gclk(clk_scale));

  always_ff @(posedge clk_scale) begin
    scale_ctx <= test_ctx;
    scale_zero <= test_zero;
    scale_floor <= test_floor;
    scaled_after <= 81'(test_after) << shift_after;
    scaled_before <= 81'(test_before) << shift_before;
  end

  // Drop test, stage 3: after * 2^D < before, exactly
  logic clk_result;

  cpe_clock_gate u_gate_result (.clk(clk), .en(scale_valid | rst), .test_en(scan_en), .gclk(clk_result));

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
      scale_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      test_valid <= norm_after;
      scale_valid <= test_valid;
      drop_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk_result) begin
    drop_ctx <= scale_ctx;
    drop <= scale_zero | (scale_floor & (scaled_after < scaled_before));
  end

  // Reciprocal square root of the norm being normalized
  logic        root_valid;
  logic [14:0] root_r1;
  logic [7:0]  root_g;
  logic [2:0]  root_tag [LAT_RSQRT];

  cpe_rsqrt u_rsqrt (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (norm_after),
    .in_norm     (norm),
    .in_half_exponent (exponent2[7:1]),
    .out_valid   (root_valid),
    .out_r1      (root_r1),
    .out_g       (root_g)
  );

  always_ff @(posedge clk) begin
    root_tag[0] <= {tag2.ctx, tag2.col};
    for (int i = 1; i < LAT_RSQRT; i++) begin
      root_tag[i] <= root_tag[i-1];
    end
  end

  // Coefficient out
  logic proj_done;
  logic proj_r_done;

  assign proj_done = tag2.valid & (tag2.kind == RED_PROJ);
  assign proj_r_done = tag2.valid & (tag2.kind == RED_PROJ_R);

  always_comb begin
    coef_valid = proj_done | proj_r_done | root_valid;
    coef_sel = COEF_MGS + {1'b0, tag2.ctx, tag2.col};
    coef_data = {rm_q, rm_i};
    coef_exp = exponent2 + 8'(renorm2);
    if (root_valid) begin
      coef_sel = COEF_MGS + {1'b0, root_tag[LAT_RSQRT-1]};
      coef_data = {16'd0, 1'b0, root_r1};
      coef_exp = root_g;
    end else if (proj_done) begin
      coef_sel = COEF_C + {2'b00, tag2.col};
      coef_data = {c_q, c_i};
      coef_exp = 8'd0;
    end
  end

  assign coef_root = root_valid;

  assign c_valid = proj_done;
  assign c_col = tag2.col;
  assign c_data = {c_q, c_i};
  assign c_excess = {excess[1], excess[0]};
  assign c_saturated = |clamped;
  assign c_user = tag2.user;
  assign c_group = tag2.group;

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Partials return exactly when their tags say, from all four slices
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (part_valid == {SLICES{tag0.valid}})
        else $error("partials out of step with their commands: valid %b, expected %b", part_valid, tag0.valid);
      assert (!(root_valid & (proj_done | proj_r_done)))
        else $error("normalization and projection coefficients in the same cycle");
    end
  end

endmodule
