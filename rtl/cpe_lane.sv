// One lane of an antenna slice: two complex MAC units for antennas 2l and 2l+1
//
// The lane holds everything the slice keeps per antenna: the snapshot
// registers H_next, H_proj and H_acc, the epoch accumulators y, the expansion
// accumulator, both MGS contexts with their pivots, and the per-antenna parts of
// the spill and column update. Operands are chosen in cycle 1 from registers and
// in cycle 2 against the basis word, then multiplied in cycles 3 and 4. The
// slice decodes the command pipeline and drives the stage controls, named by the
// cycle (after the command's input register) in which they act.
module cpe_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // cycle 0: commit read, H shift
  input  logic        commit_ctx,
  input  logic [1:0]  commit_col,
  output logic [63:0] commit_data,
  input  logic        hshift,

  // cycle 1: operand choice from the registers
  input  logic        preselect_load,
  input  logic        read_ctx,
  input  logic [1:0]  read_col,
  input  logic [31:0] coefficient,
  input  logic [1:0]  x_source,
  input  logic [1:0]  y_source,
  input  logic        x_from_basis,
  input  logic        y_from_basis,
  input  logic        conjugate,
  input  logic        m_load,

  // cycle 2: operands, loads from the stores
  input  logic [63:0] basis_rdata,
  input  logic [63:0] work_rdata,
  input  logic        hnext_load,
  input  logic [7:0]  context_load,
  input  logic        operand_load,
  input  logic [3:0]  first_load,
  input  logic [4:0]  mu,

  // cycle 3
  input  logic        multiply_load,
  input  logic        a_load,
  input  logic [4:0]  a_shift,

  // cycle 4
  input  logic        product_load,

  // cycle 5
  input  logic [1:0]  accumulate_col,
  input  logic [3:0]  accumulate,
  input  logic        expand,
  input  logic        expand_first,
  input  logic        t_load,
  input  logic        t_subtract,
  input  logic [4:0]  b_shift,
  output logic signed [31:0] product_re [2],
  output logic signed [31:0] product_im [2],

  // cycle 6: spill or update value to round, its magnitude mask
  input  logic        spill_select_next,
  input  logic [1:0]  spill_col_next,
  input  logic        round_load,
  output logic [38:0] round_mask,
  input  logic        beat_load,
  output logic [63:0] beat_data,

  // cycle 7: round by the slice's norm shift, write
  input  logic [4:0]  round_shift,
  input  logic        spill_load,
  output logic [63:0] spill_data,
  input  logic [7:0]  context_update,
  input  logic [1:0]  pivot_update
);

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
  logic       spill_select;
  logic [1:0] spill_col;

  always_ff @(posedge clk) begin
    x_from_basis_2 <= x_from_basis;
    y_from_basis_2 <= y_from_basis;
    conjugate_2 <= conjugate;
    conjugate_3 <= conjugate_2;
    spill_select <= spill_select_next;
    spill_col <= spill_col_next;
  end

  // Clock gates
  logic clk_preselect;
  logic clk_hshift;
  logic clk_hnext;
  logic clk_operand;
  logic clk_multiply;
  logic clk_product;
  logic clk_m;
  logic clk_a;
  logic clk_t;
  logic clk_expand;
  logic clk_round;
  logic clk_spill;
  logic clk_beat;
  logic clk_y [4];
  logic clk_column [8];
  logic clk_pivot [2];

  cpe_clock_gate u_gate_preselect (.clk(clk), .en(preselect_load | rst), .test_en(scan_en), .gclk(clk_preselect));
  cpe_clock_gate u_gate_hshift (.clk(clk), .en(hshift | rst), .test_en(scan_en), .gclk(clk_hshift));
  cpe_clock_gate u_gate_hnext (.clk(clk), .en(hnext_load | rst), .test_en(scan_en), .gclk(clk_hnext));
  cpe_clock_gate u_gate_operand (.clk(clk), .en(operand_load | rst), .test_en(scan_en), .gclk(clk_operand));
  cpe_clock_gate u_gate_multiply (.clk(clk), .en(multiply_load | rst), .test_en(scan_en), .gclk(clk_multiply));
  cpe_clock_gate u_gate_product (.clk(clk), .en(product_load | rst), .test_en(scan_en), .gclk(clk_product));
  cpe_clock_gate u_gate_m (.clk(clk), .en(m_load | rst), .test_en(scan_en), .gclk(clk_m));
  cpe_clock_gate u_gate_a (.clk(clk), .en(a_load | rst), .test_en(scan_en), .gclk(clk_a));
  cpe_clock_gate u_gate_t (.clk(clk), .en(t_load | rst), .test_en(scan_en), .gclk(clk_t));
  cpe_clock_gate u_gate_expand (.clk(clk), .en(expand | rst), .test_en(scan_en), .gclk(clk_expand));
  cpe_clock_gate u_gate_round (.clk(clk), .en(round_load | rst), .test_en(scan_en), .gclk(clk_round));
  cpe_clock_gate u_gate_spill (.clk(clk), .en(spill_load | rst), .test_en(scan_en), .gclk(clk_spill));
  cpe_clock_gate u_gate_beat (.clk(clk), .en(beat_load | rst), .test_en(scan_en), .gclk(clk_beat));

  for (genvar k = 0; k < 4; k++) begin : g_y_gate
    cpe_clock_gate u_gate (.clk(clk), .en(first_load[k] | accumulate[k] | rst), .test_en(scan_en), .gclk(clk_y[k]));
  end

  for (genvar i = 0; i < 8; i++) begin : g_column_gate
    cpe_clock_gate u_gate (.clk(clk), .en(context_load[i] | context_update[i] | rst), .test_en(scan_en), .gclk(clk_column[i]));
  end

  for (genvar c = 0; c < 2; c++) begin : g_pivot_gate
    cpe_clock_gate u_gate (.clk(clk), .en(pivot_update[c] | rst), .test_en(scan_en), .gclk(clk_pivot[c]));
  end

  // Magnitude masks, gathered over both antennas
  logic [38:0] round_mask_antenna [2];

  assign round_mask = round_mask_antenna[0] | round_mask_antenna[1];

  for (genvar j = 0; j < 2; j++) begin : g_antenna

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
          stored <= work_rdata[32*j +: 32];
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

    assign commit_data[32*j +: 32] = column[{commit_ctx, commit_col}];

    // Snapshot registers
    logic [31:0] h_next;
    logic [31:0] h_proj;
    logic [31:0] h_acc;

    always_ff @(posedge clk_hnext) begin
      h_next <= work_rdata[32*j +: 32];
    end

    always_ff @(posedge clk_hshift) begin
      h_proj <= h_next;
      h_acc <= h_proj;
    end

    // Cycle 1: operands from registers
    logic [31:0] column_read;
    logic [31:0] pivot_read;
    logic [31:0] x_preselect;
    logic [31:0] y_preselect;
    logic [31:0] m_value;

    assign column_read = column[{read_ctx, read_col}];
    assign pivot_read = pivot[read_ctx];

    always_ff @(posedge clk_preselect) begin
      case (x_source)
        SOURCE_COLUMN: x_preselect <= column_read;
        SOURCE_PIVOT: x_preselect <= pivot_read;
        default: x_preselect <= coefficient;
      endcase
      case (y_source)
        SOURCE_COLUMN: y_preselect <= column_read;
        SOURCE_PIVOT: y_preselect <= pivot_read;
        SOURCE_H_PROJ: y_preselect <= h_proj;
        default: y_preselect <= h_acc;
      endcase
    end

    always_ff @(posedge clk_m) begin
      m_value <= column_read;
    end

    // Cycle 2: operands against the basis word
    logic [31:0] basis_word;
    logic [31:0] x_operand;
    logic [31:0] y_operand;

    assign basis_word = basis_rdata[32*j +: 32];

    always_ff @(posedge clk_operand) begin
      x_operand <= x_from_basis_2 ? basis_word : x_preselect;
      y_operand <= y_from_basis_2 ? basis_word : y_preselect;
    end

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

    // Epoch accumulators
    // A first accumulation replaces the column with q << mu in cycle 2, three
    // cycles before the product is added, so the basis word need not be delayed.
    logic signed [39:0] y_re [4];
    logic signed [39:0] y_im [4];
    logic signed [39:0] q_shifted_re;
    logic signed [39:0] q_shifted_im;
    logic signed [39:0] y_sum_re;
    logic signed [39:0] y_sum_im;

    assign q_shifted_re = 40'($signed(basis_word[15:0])) <<< mu;
    assign q_shifted_im = 40'($signed(basis_word[31:16])) <<< mu;
    assign y_sum_re = y_re[accumulate_col] + 40'(product_re[j]);
    assign y_sum_im = y_im[accumulate_col] + 40'(product_im[j]);

    for (genvar k = 0; k < 4; k++) begin : g_accumulator
      logic signed [39:0] stored_re;
      logic signed [39:0] stored_im;

      always_ff @(posedge clk_y[k]) begin
        if (first_load[k]) begin
          stored_re <= q_shifted_re;
          stored_im <= q_shifted_im;
        end else begin
          stored_re <= y_sum_re;
          stored_im <= y_sum_im;
        end
      end

      assign y_re[k] = stored_re;
      assign y_im[k] = stored_im;
    end

    // Expansion accumulator, preloaded with the rounding constant
    logic signed [34:0] x_re;
    logic signed [34:0] x_im;
    logic signed [34:0] x_base_re;
    logic signed [34:0] x_base_im;

    assign x_base_re = expand_first ? EXPAND_ROUNDING : x_re;
    assign x_base_im = expand_first ? EXPAND_ROUNDING : x_im;

    always_ff @(posedge clk_expand) begin
      x_re <= x_base_re + 35'(product_re[j]);
      x_im <= x_base_im + 35'(product_im[j]);
    end

    // Expansion beat
    logic signed [22:0] beat_re;
    logic signed [22:0] beat_im;

    assign beat_re = 23'(x_re >>> 12);
    assign beat_im = 23'(x_im >>> 12);

    always_ff @(posedge clk_beat) begin
      beat_data[32*j +: 16] <= saturate(40'(beat_re));
      beat_data[32*j+16 +: 16] <= saturate(40'(beat_im));
    end

    // Update: aligned working column A = (m << 8) >> shift
    logic signed [23:0] a_re;
    logic signed [23:0] a_im;

    always_ff @(posedge clk_a) begin
      a_re <= $signed({m_value[15:0], 8'd0}) >>> a_shift;
      a_im <= $signed({m_value[31:16], 8'd0}) >>> a_shift;
    end

    // Update: T = A - (P >> shift), or the shifted scale product alone
    // m and A are read one cycle after the next update could reload them, so
    // update commands must come at least two cycles apart.
    logic signed [31:0] b_re;
    logic signed [31:0] b_im;
    logic signed [31:0] t_re;
    logic signed [31:0] t_im;

    assign b_re = product_re[j] >>> b_shift;
    assign b_im = product_im[j] >>> b_shift;

    always_ff @(posedge clk_t) begin
      if (t_subtract) begin
        t_re <= 32'(a_re) - b_re;
        t_im <= 32'(a_im) - b_im;
      end else begin
        t_re <= b_re;
        t_im <= b_im;
      end
    end

    // Cycle 6: the spilled column or the update, and its magnitude mask
    // Spills and updates are lane operations of different cycles, so they share
    // the norm shift and the rounding.
    logic signed [39:0] round_value_re;
    logic signed [39:0] round_value_im;
    logic signed [39:0] round_input_re;
    logic signed [39:0] round_input_im;
    logic [38:0]        round_code_re;
    logic [38:0]        round_code_im;

    assign round_value_re = spill_select ? y_re[spill_col] : 40'(t_re);
    assign round_value_im = spill_select ? y_im[spill_col] : 40'(t_im);
    assign round_code_re = round_value_re[38:0] ^ {39{round_value_re[39]}};
    assign round_code_im = round_value_im[38:0] ^ {39{round_value_im[39]}};
    assign round_mask_antenna[j] = round_code_re | round_code_im;

    always_ff @(posedge clk_round) begin
      round_input_re <= round_value_re;
      round_input_im <= round_value_im;
    end

    // Cycle 7: round by the norm shift and saturate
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
      spill_data[32*j +: 32] <= rounded;
    end

  end

  // Context and accumulator writes come from one source at a time
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((context_load & context_update) == 8'd0);
      assert ((first_load & accumulate) == 4'd0);
    end
  end

endmodule
