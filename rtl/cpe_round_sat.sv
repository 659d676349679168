// sat16(rnd(value, shift)): round half up, then clamp to [-32767, 32767]
module cpe_round_sat #(
  parameter int WIDTH = 42
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic        [4:0]       shift,
  output logic        [15:0]      result
);

  // rnd(x, s) = floor((floor(2x / 2^s) + 1) / 2), so the shift comes first
  // and the increment only needs the bits that survive the clamp.
  logic signed [WIDTH:0] halves;
  logic        [15:0]    rounded;
  logic                  high;
  logic                  low;

  assign halves = signed'({value, 1'b0}) >>> shift;
  assign rounded = halves[16:1] + 16'(halves[0]);
  assign high = (halves >= (WIDTH+1)'(65535));
  assign low = (halves < -(WIDTH+1)'(65535));

  always_comb begin
    if (high) begin
      result = 16'sd32767;
    end else if (low) begin
      result = -16'sd32767;
    end else begin
      result = rounded;
    end
  end

endmodule
