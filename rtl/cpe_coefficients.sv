// Coefficient registers C[4], P[4] and MGS[2][4], read in cycle 1
//
// Commands read the registers in their cycle 1. At four lanes an MGS
// coefficient still in the coef input register is taken from there, so that
// NORM_S and PROJ_U may be issued one cycle before their coefficient arrives
// and the MGS steps stay within their limits.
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
  logic [3:0]  mgs_index;
  logic [31:0] mgs_value;

  assign mgs_index = COEF_MGS + 4'({ctx, col});

  if (COEF_LEAD == 0) begin : g_registered
    assign mgs_value = values[mgs_index];
    assign mgs_exponent = exponents[{ctx, col}];
  end else begin : g_early
    logic arriving;

    assign arriving = write & (write_select == mgs_index);
    assign mgs_value = arriving ? write_data : values[mgs_index];
    assign mgs_exponent = arriving ? write_exponent : exponents[{ctx, col}];
  end

  // r1 of a normalization is real, so its Q half is cleared
  always_comb begin
    case (op)
      LOP_ACC: selected = values[COEF_C + 4'(col)];
      LOP_EXP: selected = values[COEF_P + 4'(col)];
      LOP_NORM_S: selected = {16'd0, mgs_value[15:0]};
      default: selected = mgs_value;
    endcase
  end

endmodule
