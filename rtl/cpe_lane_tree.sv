// Adder tree from the lanes' complex products to one 40-bit partial
//
// Products are added in groups of four into the group registers, and the
// groups are summed on the way to the slice's port register. At four lanes the
// two phases of an operation pass the groups one cycle apart, so the sum of
// phase 0 is held and added to the groups of phase 1.
module cpe_lane_tree
  import cpe_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               load,
  // used at four lanes only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               hold_load,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [31:0] product_re [2*LANES],
  input  logic signed [31:0] product_im [2*LANES],
  output logic signed [39:0] sum_re,
  output logic signed [39:0] sum_im
);

  localparam int QUADS = 2 * LANES / 4;

  logic clk_group;

  cpe_clock_gate u_gate_group (.clk(clk), .en(load | rst), .test_en(scan_en), .gclk(clk_group));

  // Groups of four antennas
  logic signed [33:0] group_re [QUADS];
  logic signed [33:0] group_im [QUADS];

  for (genvar g = 0; g < QUADS; g++) begin : g_group
    always_ff @(posedge clk_group) begin
      group_re[g] <= 34'(product_re[4*g]) + 34'(product_re[4*g+1]) + 34'(product_re[4*g+2]) + 34'(product_re[4*g+3]);
      group_im[g] <= 34'(product_im[4*g]) + 34'(product_im[4*g+1]) + 34'(product_im[4*g+2]) + 34'(product_im[4*g+3]);
    end
  end

  // Sum of the groups
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int g = 0; g < QUADS; g++) begin
      total_re = total_re + 36'(group_re[g]);
      total_im = total_im + 36'(group_im[g]);
    end
  end

  if (SLOT_CYCLES == 1) begin : g_single
    // The second level is left to the reader's register, the slice's port register.
    assign sum_re = 40'(total_re);
    assign sum_im = 40'(total_im);
  end else begin : g_paired
    logic               clk_hold;
    logic signed [35:0] held_re;
    logic signed [35:0] held_im;

    cpe_clock_gate u_gate_hold (.clk(clk), .en(hold_load | rst), .test_en(scan_en), .gclk(clk_hold));

    always_ff @(posedge clk_hold) begin
      held_re <= total_re;
      held_im <= total_im;
    end

    assign sum_re = 40'(held_re) + 40'(total_re);
    assign sum_im = 40'(held_im) + 40'(total_im);
  end

endmodule
