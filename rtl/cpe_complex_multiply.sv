// Two-stage complex multiplier: x * y, or conj(x) * y
//
// The first stage forms the eight products of x with the high and low bytes of
// y, and the second stage adds them with their weights and signs. Operands stay
// inside [-32767, 32767], so both results fit 32 bits.
module cpe_complex_multiply (
  input  logic               clk_stage1,
  input  logic               clk_stage2,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic               conjugate,
  output logic signed [31:0] product_re,
  output logic signed [31:0] product_im
);

  // Byte split of y
  logic signed [7:0] y_re_high;
  logic signed [7:0] y_im_high;
  logic signed [8:0] y_re_low;
  logic signed [8:0] y_im_low;

  assign y_re_high = y_re[15:8];
  assign y_im_high = y_im[15:8];
  assign y_re_low = $signed({1'b0, y_re[7:0]});
  assign y_im_low = $signed({1'b0, y_im[7:0]});

  // Stage 1: byte products
  logic signed [23:0] re_re_high;
  logic signed [23:0] im_im_high;
  logic signed [23:0] re_im_high;
  logic signed [23:0] im_re_high;
  logic signed [24:0] re_re_low;
  logic signed [24:0] im_im_low;
  logic signed [24:0] re_im_low;
  logic signed [24:0] im_re_low;
  logic               conjugate_2;

  always_ff @(posedge clk_stage1) begin
    re_re_high <= x_re * y_re_high;
    im_im_high <= x_im * y_im_high;
    re_im_high <= x_re * y_im_high;
    im_re_high <= x_im * y_re_high;
    re_re_low <= x_re * y_re_low;
    im_im_low <= x_im * y_im_low;
    re_im_low <= x_re * y_im_low;
    im_re_low <= x_im * y_re_low;
    conjugate_2 <= conjugate;
  end

  // Stage 2: conj(x) * y = (xr yr + xi yi, xr yi - xi yr)
  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] re_im;
  logic signed [31:0] im_re;

  assign re_re = (32'(re_re_high) <<< 8) + 32'(re_re_low);
  assign im_im = (32'(im_im_high) <<< 8) + 32'(im_im_low);
  assign re_im = (32'(re_im_high) <<< 8) + 32'(re_im_low);
  assign im_re = (32'(im_re_high) <<< 8) + 32'(im_re_low);

  always_ff @(posedge clk_stage2) begin
    if (conjugate_2) begin
      product_re <= re_re + im_im;
      product_im <= re_im - im_re;
    end else begin
      product_re <= re_re - im_im;
      product_im <= re_im + im_re;
    end
  end

endmodule
