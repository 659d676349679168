// One lane of an antenna slice: two complex MAC units for LANE_ANTENNAS antennas
//
// The lane holds everything the slice keeps per antenna: the snapshot
// registers H_next, H_proj and H_acc, the epoch accumulators y, the expansion
// accumulator, both MGS contexts with their pivots, and the per-antenna parts of
// the spill and column update. Every antenna's operands are chosen in cycle 1.
// At eight lanes both antennas pass the MAC units together; at four lanes
// antennas 0 and 1 go first and antennas 2 and 3 follow one cycle later
// (phase 1), then rounding and the slice-wide stages see all four at once. The
// slice decodes the command pipeline and drives the stage controls, named by
// the cycle of phase 0 (after the command's input register) in which they act.
module cpe_lane
  import cpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // cycle 0: commit read, H shift
  input  logic        commit_ctx,
  input  logic [1:0]  commit_col,
  output logic [32*LANE_ANTENNAS-1:0] commit_data,
  input  logic        hshift,

  // cycle 1: operand choice from the registers
  input  logic        preselect_load,
  input  logic        read_ctx,
  input  logic [1:0]  read_col,
  input  logic        read_phase,
  input  logic [31:0] coefficient,
  input  logic [1:0]  x_source,
  input  logic [1:0]  y_source,
  input  logic        x_from_basis,
  input  logic        y_from_basis,
  input  logic        conjugate,
  input  logic        m_load,

  // cycle 2: operands, loads from the stores
  input  logic [32*LANE_ANTENNAS-1:0] basis_rdata,
  input  logic [32*LANE_ANTENNAS-1:0] work_rdata,
  input  logic        hnext_load,
  input  logic [7:0]  context_load,
  input  logic        operand_load,
  input  logic        operand_phase,
  input  logic [3:0]  first_load,
  input  logic [4:0]  mu,

  // cycle 3
  input  logic        multiply_load,
  input  logic        a_load,
  input  logic        a_phase,
  input  logic [4:0]  a_shift,

  // cycle 4
  input  logic        product_load,

  // cycle 5
  input  logic        accumulate_phase,
  input  logic [1:0]  accumulate_col,
  input  logic [3:0]  accumulate,
  input  logic        expand,
  input  logic        expand_first,
  input  logic        t_load,
  input  logic        t_subtract,
  input  logic [4:0]  b_shift,
  output logic signed [31:0] product_re [2],
  output logic signed [31:0] product_im [2],

  // cycle 6 (7 at four lanes): spill or update value to round, its magnitude mask
  input  logic        spill_select_next,
  input  logic [1:0]  spill_col_next,
  input  logic        round_load,
  output logic [38:0] round_mask,
  input  logic        beat_load,
  output logic [32*LANE_ANTENNAS-1:0] beat_data,

  // cycle 7 (8): round by the slice's norm shift, write
  input  logic [4:0]  round_shift,
  input  logic        spill_load,
  output logic [32*LANE_ANTENNAS-1:0] spill_data,
  input  logic [7:0]  context_update,
  input  logic [1:0]  pivot_update
);

  localparam int PHASES = LANE_ANTENNAS / 2;

  // x_source and y_source
  localparam logic [1:0] SOURCE_COLUMN = 2'd0;
  localparam logic [1:0] SOURCE_PIVOT = 2'd1;
  localparam logic [1:0] SOURCE_H_PROJ = 2'd2;
  localparam logic signed [34:0] EXPAND_ROUNDING = 35'sd2048;

  function automatic logic [15:0] saturate(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end
    if (value < -40'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  // Mux selects, registered here so that each lane drives its own muxes
  logic       x_from_basis_2;
  logic       y_from_basis_2;
  logic       conjugate_2;
  logic       conjugate_3;
  logic       spill_select [PHASES];
  logic [1:0] spill_col [PHASES];

  always_ff @(posedge clk) begin
    x_from_basis_2 <= x_from_basis;
    y_from_basis_2 <= y_from_basis;
    conjugate_2 <= conjugate;
    conjugate_3 <= conjugate_2;
  end

  // one copy for each antenna pair, to keep the fan-out of the round mux
  for (genvar p = 0; p < PHASES; p++) begin : g_spill_select
    always_ff @(posedge clk) begin
      spill_select[p] <= spill_select_next;
      spill_col[p] <= spill_col_next;
    end
  end

  // Clock gates
  logic clk_preselect;
  logic clk_hshift;
  logic clk_hnext;
  logic clk_operand;
  logic clk_multiply;
  logic clk_product;
  logic clk_round;
  logic clk_spill;
  logic clk_beat;
  logic clk_m [PHASES];
  logic clk_a [PHASES];
  logic clk_t [PHASES];
  logic clk_expand [PHASES];
  logic clk_y [PHASES][4];
  logic clk_column [8];
  logic clk_pivot [2];

  cpe_clock_gate u_gate_preselect (.clk(clk), .en(preselect_load | rst), .test_en(scan_en), .gclk(clk_preselect));
  cpe_clock_gate u_gate_hshift (.clk(clk), .en(hshift | rst), .test_en(scan_en), .gclk(clk_hshift));
  cpe_clock_gate u_gate_hnext (.clk(clk), .en(hnext_load | rst), .test_en(scan_en), .gclk(clk_hnext));
  cpe_clock_gate u_gate_operand (.clk(clk), .en(operand_load | rst), .test_en(scan_en), .gclk(clk_operand));
  cpe_clock_gate u_gate_multiply (.clk(clk), .en(multiply_load | rst), .test_en(scan_en), .gclk(clk_multiply));
  cpe_clock_gate u_gate_product (.clk(clk), .en(product_load | rst), .test_en(scan_en), .gclk(clk_product));
  cpe_clock_gate u_gate_round (.clk(clk), .en(round_load | rst), .test_en(scan_en), .gclk(clk_round));
  cpe_clock_gate u_gate_spill (.clk(clk), .en(spill_load | rst), .test_en(scan_en), .gclk(clk_spill));
  cpe_clock_gate u_gate_beat (.clk(clk), .en(beat_load | rst), .test_en(scan_en), .gclk(clk_beat));

  for (genvar p = 0; p < PHASES; p++) begin : g_phase_gate
    logic m_enable;
    logic a_enable;
    logic t_enable;
    logic expand_enable;

    assign m_enable = m_load & (read_phase == 1'(p));
    assign a_enable = a_load & (a_phase == 1'(p));
    assign t_enable = t_load & (accumulate_phase == 1'(p));
    assign expand_enable = expand & (accumulate_phase == 1'(p));

    cpe_clock_gate u_gate_m (.clk(clk), .en(m_enable | rst), .test_en(scan_en), .gclk(clk_m[p]));
    cpe_clock_gate u_gate_a (.clk(clk), .en(a_enable | rst), .test_en(scan_en), .gclk(clk_a[p]));
    cpe_clock_gate u_gate_t (.clk(clk), .en(t_enable | rst), .test_en(scan_en), .gclk(clk_t[p]));
    cpe_clock_gate u_gate_expand (.clk(clk), .en(expand_enable | rst), .test_en(scan_en), .gclk(clk_expand[p]));

    for (genvar k = 0; k < 4; k++) begin : g_y_gate
      logic y_enable;

      assign y_enable = (first_load[k] & (operand_phase == 1'(p))) | (accumulate[k] & (accumulate_phase == 1'(p)));

      cpe_clock_gate u_gate (.clk(clk), .en(y_enable | rst), .test_en(scan_en), .gclk(clk_y[p][k]));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_column_gate
    cpe_clock_gate u_gate (.clk(clk), .en(context_load[i] | context_update[i] | rst), .test_en(scan_en), .gclk(clk_column[i]));
  end

  for (genvar c = 0; c < 2; c++) begin : g_pivot_gate
    cpe_clock_gate u_gate (.clk(clk), .en(pivot_update[c] | rst), .test_en(scan_en), .gclk(clk_pivot[c]));
  end

  // Per-antenna values that the MAC units pick by phase
  logic [31:0]        x_preselect [LANE_ANTENNAS];
  logic [31:0]        y_preselect [LANE_ANTENNAS];
  logic signed [39:0] y_re [LANE_ANTENNAS][4];
  logic signed [39:0] y_im [LANE_ANTENNAS][4];
  logic signed [34:0] x_re [LANE_ANTENNAS];
  logic signed [34:0] x_im [LANE_ANTENNAS];
  logic signed [23:0] a_re [LANE_ANTENNAS];
  logic signed [23:0] a_im [LANE_ANTENNAS];
  logic signed [39:0] q_shifted_re [2];
  logic signed [39:0] q_shifted_im [2];
  logic signed [39:0] y_sum_re [2];
  logic signed [39:0] y_sum_im [2];
  logic signed [34:0] x_sum_re [2];
  logic signed [34:0] x_sum_im [2];
  logic signed [31:0] t_next_re [2];
  logic signed [31:0] t_next_im [2];
  logic [38:0]        round_mask_antenna [LANE_ANTENNAS];

  always_comb begin
    round_mask = '0;
    for (int a = 0; a < LANE_ANTENNAS; a++) begin
      round_mask = round_mask | round_mask_antenna[a];
    end
  end

  // MAC units
  for (genvar j = 0; j < 2; j++) begin : g_mac
    // antenna of this MAC unit in phase 1 (the same one at eight lanes)
    localparam int LATE = (PHASES == 1) ? j : 2 + j;

    // Cycle 2: operands against the basis word
    logic [31:0] basis_word;
    logic [31:0] x_operand;
    logic [31:0] y_operand;

    assign basis_word = operand_phase ? basis_rdata[32*LATE +: 32] : basis_rdata[32*j +: 32];

    always_ff @(posedge clk_operand) begin
      x_operand <= x_from_basis_2 ? basis_word : (operand_phase ? x_preselect[LATE] : x_preselect[j]);
      y_operand <= y_from_basis_2 ? basis_word : (operand_phase ? y_preselect[LATE] : y_preselect[j]);
    end

    // A first accumulation replaces the column with q << mu in cycle 2, three
    // cycles before the product is added, so the basis word need not be delayed.
    assign q_shifted_re[j] = 40'($signed(basis_word[15:0])) <<< mu;
    assign q_shifted_im[j] = 40'($signed(basis_word[31:16])) <<< mu;

    // Cycles 3 and 4: complex multiply
    cpe_complex_multiply u_multiply (
      .clk_stage1 (clk_multiply),
      .clk_stage2 (clk_product),
      .x_re       (x_operand[15:0]),
      .x_im       (x_operand[31:16]),
      .y_re       (y_operand[15:0]),
      .y_im       (y_operand[31:16]),
      .conjugate  (conjugate_3),
      .product_re (product_re[j]),
      .product_im (product_im[j])
    );

    // Cycle 5: accumulation, expansion sum, update difference
    logic signed [39:0] y_old_re;
    logic signed [39:0] y_old_im;
    logic signed [34:0] x_base_re;
    logic signed [34:0] x_base_im;
    logic signed [23:0] a_old_re;
    logic signed [23:0] a_old_im;
    logic signed [31:0] b_re;
    logic signed [31:0] b_im;

    assign y_old_re = accumulate_phase ? y_re[LATE][accumulate_col] : y_re[j][accumulate_col];
    assign y_old_im = accumulate_phase ? y_im[LATE][accumulate_col] : y_im[j][accumulate_col];
    assign y_sum_re[j] = y_old_re + 40'(product_re[j]);
    assign y_sum_im[j] = y_old_im + 40'(product_im[j]);

    assign x_base_re = expand_first ? EXPAND_ROUNDING : (accumulate_phase ? x_re[LATE] : x_re[j]);
    assign x_base_im = expand_first ? EXPAND_ROUNDING : (accumulate_phase ? x_im[LATE] : x_im[j]);
    assign x_sum_re[j] = x_base_re + 35'(product_re[j]);
    assign x_sum_im[j] = x_base_im + 35'(product_im[j]);

    // T = A - (P >> shift), or the shifted scale product alone
    assign a_old_re = accumulate_phase ? a_re[LATE] : a_re[j];
    assign a_old_im = accumulate_phase ? a_im[LATE] : a_im[j];
    assign b_re = product_re[j] >>> b_shift;
    assign b_im = product_im[j] >>> b_shift;
    assign t_next_re[j] = t_subtract ? 32'(a_old_re) - b_re : b_re;
    assign t_next_im[j] = t_subtract ? 32'(a_old_im) - b_im : b_im;

  end

  for (genvar a = 0; a < LANE_ANTENNAS; a++) begin : g_antenna
    localparam int PHASE = a / 2;
    localparam int MAC = a % 2;

    // Context columns and pivots
    logic [31:0] column [8];
    logic [31:0] pivot [2];
    logic [31:0] update_value;

    for (genvar i = 0; i < 8; i++) begin : g_column
      logic [31:0] stored;

      always_ff @(posedge clk_column[i]) begin
        if (context_update[i]) begin
          stored <= update_value;
        end else begin
          stored <= work_rdata[32*a +: 32];
        end
      end

      assign column[i] = stored;
    end

    for (genvar c = 0; c < 2; c++) begin : g_pivot
      logic [31:0] stored;

      always_ff @(posedge clk_pivot[c]) begin
        stored <= update_value;
      end

      assign pivot[c] = stored;
    end

    assign commit_data[32*a +: 32] = column[{commit_ctx, commit_col}];

    // Snapshot registers
    logic [31:0] h_next;
    logic [31:0] h_proj;
    logic [31:0] h_acc;

    always_ff @(posedge clk_hnext) begin
      h_next <= work_rdata[32*a +: 32];
    end

    always_ff @(posedge clk_hshift) begin
      h_proj <= h_next;
      h_acc <= h_proj;
    end

    // Cycle 1: operands from registers
    logic [31:0] column_read;
    logic [31:0] pivot_read;
    logic [31:0] x_chosen;
    logic [31:0] y_chosen;
    logic [31:0] m_value;

    assign column_read = column[{read_ctx, read_col}];
    assign pivot_read = pivot[read_ctx];

    always_ff @(posedge clk_preselect) begin
      case (x_source)
        SOURCE_COLUMN: x_chosen <= column_read;
        SOURCE_PIVOT: x_chosen <= pivot_read;
        default: x_chosen <= coefficient;
      endcase
      case (y_source)
        SOURCE_COLUMN: y_chosen <= column_read;
        SOURCE_PIVOT: y_chosen <= pivot_read;
        SOURCE_H_PROJ: y_chosen <= h_proj;
        default: y_chosen <= h_acc;
      endcase
    end

    assign x_preselect[a] = x_chosen;
    assign y_preselect[a] = y_chosen;

    // Phase 1 takes m a cycle later, because the next update may reload it
    // at the end of cycle 3 while phase 1 still aligns it in cycle 4.
    always_ff @(posedge clk_m[PHASE]) begin
      m_value <= column_read;
    end

    // Epoch accumulators
    for (genvar k = 0; k < 4; k++) begin : g_accumulator
      logic               replace;
      logic signed [39:0] stored_re;
      logic signed [39:0] stored_im;

      // an accumulation of the other phase may meet a first load here
      assign replace = first_load[k] & (operand_phase == 1'(PHASE));

      always_ff @(posedge clk_y[PHASE][k]) begin
        if (replace) begin
          stored_re <= q_shifted_re[MAC];
          stored_im <= q_shifted_im[MAC];
        end else begin
          stored_re <= y_sum_re[MAC];
          stored_im <= y_sum_im[MAC];
        end
      end

      assign y_re[a][k] = stored_re;
      assign y_im[a][k] = stored_im;
    end

    // Expansion accumulator, preloaded with the rounding constant
    logic signed [34:0] x_stored_re;
    logic signed [34:0] x_stored_im;

    always_ff @(posedge clk_expand[PHASE]) begin
      x_stored_re <= x_sum_re[MAC];
      x_stored_im <= x_sum_im[MAC];
    end

    assign x_re[a] = x_stored_re;
    assign x_im[a] = x_stored_im;

    // Expansion beat
    logic signed [22:0] beat_re;
    logic signed [22:0] beat_im;

    assign beat_re = 23'(x_stored_re >>> 12);
    assign beat_im = 23'(x_stored_im >>> 12);

    always_ff @(posedge clk_beat) begin
      beat_data[32*a +: 16] <= saturate(40'(beat_re));
      beat_data[32*a+16 +: 16] <= saturate(40'(beat_im));
    end

    // Update: aligned working column A = (m << 8) >> shift
    logic signed [23:0] a_stored_re;
    logic signed [23:0] a_stored_im;

    always_ff @(posedge clk_a[PHASE]) begin
      a_stored_re <= $signed({m_value[15:0], 8'd0}) >>> a_shift;
      a_stored_im <= $signed({m_value[31:16], 8'd0}) >>> a_shift;
    end

    assign a_re[a] = a_stored_re;
    assign a_im[a] = a_stored_im;

    // Update difference
    // m and A are read one cycle after the next update could reload them, so
    // update commands must come at least two cycles apart.
    logic signed [31:0] t_re;
    logic signed [31:0] t_im;

    always_ff @(posedge clk_t[PHASE]) begin
      t_re <= t_next_re[MAC];
      t_im <= t_next_im[MAC];
    end

    // Cycle 6 (7): the spilled column or the update, and its magnitude mask
    // Spills and updates are lane operations of different cycles, so they share
    // the norm shift and the rounding.
    logic signed [39:0] round_value_re;
    logic signed [39:0] round_value_im;
    logic signed [39:0] round_input_re;
    logic signed [39:0] round_input_im;
    logic [38:0]        round_code_re;
    logic [38:0]        round_code_im;

    assign round_value_re = spill_select[PHASE] ? y_re[a][spill_col[PHASE]] : 40'(t_re);
    assign round_value_im = spill_select[PHASE] ? y_im[a][spill_col[PHASE]] : 40'(t_im);
    assign round_code_re = round_value_re[38:0] ^ {39{round_value_re[39]}};
    assign round_code_im = round_value_im[38:0] ^ {39{round_value_im[39]}};
    assign round_mask_antenna[a] = round_code_re | round_code_im;

    always_ff @(posedge clk_round) begin
      round_input_re <= round_value_re;
      round_input_im <= round_value_im;
    end

    // Cycle 7 (8): round by the norm shift and saturate
    // The doubled value is shifted, incremented and halved. Because |y| < 2^39,
    // the increment cannot carry out of 41 bits.
    logic signed [40:0] round_shifted_re;
    logic signed [40:0] round_shifted_im;
    logic signed [39:0] round_rounded_re;
    logic signed [39:0] round_rounded_im;
    logic [31:0]        rounded;

    assign round_shifted_re = $signed({round_input_re, 1'b0}) >>> round_shift;
    assign round_shifted_im = $signed({round_input_im, 1'b0}) >>> round_shift;
    assign round_rounded_re = 40'((round_shifted_re + 41'sd1) >>> 1);
    assign round_rounded_im = 40'((round_shifted_im + 41'sd1) >>> 1);
    assign rounded = {saturate(round_rounded_im), saturate(round_rounded_re)};
    assign update_value = rounded;

    always_ff @(posedge clk_spill) begin
      spill_data[32*a +: 32] <= rounded;
    end

  end

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Context and accumulator writes come from one source at a time
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((context_load & context_update) == 8'd0);
      assert (!((operand_phase == accumulate_phase) && ((first_load & accumulate) != 4'd0)));
    end
  end

endmodule
