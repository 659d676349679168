// Exponents of the MGS contexts and the shifts of the column update
//
// Each context column carries one signed exponent for this slice. The module
// keeps them, gives the exponent of every partial, and turns the exponent of a
// returned coefficient into the shifts that the lanes apply: the alignment of
// the working column (cycle 3), the product shift (cycle 5) and the final
// rounding shift (cycle 7, or 8 at four lanes), where the column's new exponent
// is written. At four lanes the alignment and product shifts are held for the
// second phase.
module cpe_mgs_exponent
  import cpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // cycle 1: command and its coefficient exponent
  input  lane_op_t    op_read,
  input  logic        ctx_read,
  input  logic [1:0]  col_read,
  input  logic [7:0]  coefficient_exponent,

  // cycle 2: context load from the exponent table
  input  logic        load,
  input  logic [2:0]  load_column,
  input  logic [7:0]  load_exponent,

  // cycle 2: partial exponent; cycles 3 and 5: shifts for the lanes, loaded
  // in cycles 2 and 4
  input  logic        a_shift_load,
  input  logic        b_shift_load,
  output logic [7:0]  part_exponent,
  output logic [4:0]  a_shift,
  output logic [4:0]  b_shift,

  // cycle 6 (7): rounding shift of a scaled column
  output logic        scale_round,

  // cycle 7 (8): column write with the rounding shift f' of an update
  input  logic        update,
  input  logic        update_is_projection,
  input  logic [2:0]  update_column,
  input  logic [4:0]  update_shift
);

  // Context exponents
  logic signed [7:0] exponents [8];
  logic signed [7:0] new_exponent;

  for (genvar i = 0; i < 8; i++) begin : g_exponent
    always_ff @(posedge clk) begin
      if (update && update_column == 3'(i)) begin
        exponents[i] <= new_exponent;
      end else if (load && load_column == 3'(i)) begin
        exponents[i] <= load_exponent;
      end
    end
  end

  // Cycle 1: e, ER - 14 - e, G - e
  logic signed [7:0] e_read;
  logic signed [7:0] er_read;
  logic signed [9:0] d_read;
  logic signed [9:0] s_read;
  logic signed [7:0] part_exponent_read;

  assign e_read = exponents[{ctx_read, col_read}];
  assign er_read = coefficient_exponent;
  assign d_read = 10'(er_read) - 10'(e_read) - 10'sd14;
  assign s_read = 10'(er_read) - 10'(e_read);

  always_comb begin
    case (op_read)
      LOP_NORM_R: part_exponent_read = e_read <<< 1;
      LOP_PROJ_R: part_exponent_read = e_read;
      default: part_exponent_read = 8'sd0;
    endcase
  end

  logic              projection_2;
  logic signed [7:0] e_2;
  logic signed [9:0] d_2;
  logic signed [9:0] s_2;

  always_ff @(posedge clk) begin
    projection_2 <= (op_read == LOP_PROJ_U);
    e_2 <= e_read;
    d_2 <= d_read;
    s_2 <= s_read;
    part_exponent <= part_exponent_read;
  end

  // Cycle 2: w = max(e, ER - 14) - 8 and the shifts
  //   A = (m << 8) >> clamp(d, 0, 24)
  //   B = P >> (8 + max(-d, 0)) for an update, m * r1 >> max(G - e - 1, 0) for a scale
  logic signed [9:0] d_positive;
  logic signed [9:0] d_negative;
  logic signed [9:0] w_2;
  logic [4:0]        a_shift_2;
  logic [4:0]        b_shift_2;
  logic              scale_rounds_2;

  assign d_positive = (d_2 > 10'sd0) ? d_2 : 10'sd0;
  assign d_negative = (d_2 < 10'sd0) ? -d_2 : 10'sd0;
  assign w_2 = 10'(e_2) + d_positive - 10'sd8;
  assign a_shift_2 = (d_positive > 10'sd24) ? 5'd24 : d_positive[4:0];
  assign scale_rounds_2 = (s_2 > 10'sd0);

  always_comb begin
    if (projection_2) begin
      b_shift_2 = (d_negative > 10'sd23) ? 5'd31 : 5'(d_negative + 10'sd8);
    end else if (s_2 > 10'sd31) begin
      b_shift_2 = 5'd31;
    end else if (s_2 > 10'sd0) begin
      b_shift_2 = 5'(s_2 - 10'sd1);
    end else begin
      b_shift_2 = 5'd0;
    end
  end

  // stages of the slice-wide norm shift and of the rounding
  localparam int MASK_STAGE = 5 + SLOT_CYCLES;
  localparam int ROUND_STAGE = 6 + SLOT_CYCLES;

  logic [4:0]        b_shift_3;
  logic [4:0]        b_shift_4;
  logic signed [9:0] w [3:ROUND_STAGE];
  logic              scale_rounds [3:MASK_STAGE];

  always_ff @(posedge clk) begin
    if (a_shift_load) begin
      a_shift <= a_shift_2;
    end
    b_shift_3 <= b_shift_2;
    b_shift_4 <= b_shift_3;
    if (b_shift_load) begin
      b_shift <= b_shift_4;
    end
    w[3] <= w_2;
    for (int s = 4; s <= ROUND_STAGE; s++) begin
      w[s] <= w[s-1];
    end
    scale_rounds[3] <= scale_rounds_2;
    for (int s = 4; s <= MASK_STAGE; s++) begin
      scale_rounds[s] <= scale_rounds[s-1];
    end
  end

  // Cycle 6 (7): a scale arrives pre-shifted and rounds by one bit, unless G = e
  assign scale_round = scale_rounds[MASK_STAGE];

  // Cycle 7 (8): e' = w + f' for an update, 0 for a scaled column
  assign new_exponent = update_is_projection ? 8'(w[ROUND_STAGE] + 10'(update_shift)) : 8'sd0;

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A column is never loaded and updated in the same cycle
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(load && update && load_column == update_column));
    end
  end

endmodule
