// Coefficient registers C[4], P[4] and MGS[2][4], read in cycle 1
module cpe_coefficients
  import cpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // writes from the coef input registers
  input  logic        write,
  input  logic [3:0]  write_select,
  input  logic [31:0] write_data,
  input  logic [7:0]  write_exponent,

  // cycle 1 read
  input  lane_op_t    op,
  input  logic        ctx,
  input  logic [1:0]  col,
  output logic [31:0] selected,
  output logic [7:0]  mgs_exponent
);

  logic [31:0] values [16];
  logic [7:0]  exponents [8];

  for (genvar i = 0; i < 16; i++) begin : g_register
    logic clk_register;

    cpe_clock_gate u_gate (.clk(clk), .en((write & (write_select == 4'(i))) | rst), .test_en(scan_en), .gclk(clk_register));

    logic [31:0] stored;

    always_ff @(posedge clk_register) begin
      stored <= write_data;
    end

    assign values[i] = stored;

    if (i >= int'(COEF_MGS)) begin : g_exponent
      logic [7:0] stored_exponent;

      always_ff @(posedge clk_register) begin
        stored_exponent <= write_exponent;
      end

      assign exponents[i-int'(COEF_MGS)] = stored_exponent;
    end
  end

  // Cycle 1 selection
  logic [3:0] mgs_index;

  assign mgs_index = COEF_MGS + 4'({ctx, col});
  assign mgs_exponent = exponents[{ctx, col}];

  // r1 of a normalization is real, so its Q half is cleared
  always_comb begin
    case (op)
      LOP_ACC: selected = values[COEF_C + 4'(col)];
      LOP_EXP: selected = values[COEF_P + 4'(col)];
      LOP_NORM_S: selected = {16'd0, values[mgs_index][15:0]};
      default: selected = values[mgs_index];
    endcase
  end

endmodule
