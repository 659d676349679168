// Norm shift of a magnitude mask: max(0, bitlen(mask) - 15)
//
// The suffix ORs give a thermometer code of the bit length above 15, whose
// last one is found in parallel and encoded, to keep the depth logarithmic.
module cpe_norm_shift #(
  parameter int WIDTH = 39
) (
  input  logic [WIDTH-1:0] mask,
  output logic [4:0]       shift
);

  localparam int STEPS = WIDTH - 15;

  // at_least[k]: bitlen(mask) >= 15 + k
  logic [STEPS+1:1] at_least;
  logic [STEPS:1]   last_step;

  always_comb begin
    at_least[STEPS+1] = 1'b0;
    for (int k = STEPS; k >= 1; k--) begin
      at_least[k] = at_least[k+1] | mask[14+k];
    end
  end

  assign last_step = at_least[STEPS:1] & ~at_least[STEPS+1:2];

  always_comb begin
    shift = 5'd0;
    for (int k = 1; k <= STEPS; k++) begin
      shift = shift | (last_step[k] ? 5'(k) : 5'd0);
    end
  end

endmodule
