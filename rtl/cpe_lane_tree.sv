// Adder tree from the slice's 16 complex products to one 40-bit partial
// The second level is left to the reader's register, the slice's port register.
module cpe_lane_tree (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [31:0] product_re [16],
  input  logic signed [31:0] product_im [16],
  output logic signed [39:0] sum_re,
  output logic signed [39:0] sum_im
);

  logic clk_group;

  cpe_clock_gate u_gate_group (.clk(clk), .en(load | rst), .test_en(scan_en), .gclk(clk_group));

  // Groups of four antennas
  logic signed [33:0] group_re [4];
  logic signed [33:0] group_im [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge clk_group) begin
      group_re[g] <= 34'(product_re[4*g]) + 34'(product_re[4*g+1]) + 34'(product_re[4*g+2]) + 34'(product_re[4*g+3]);
      group_im[g] <= 34'(product_im[4*g]) + 34'(product_im[4*g+1]) + 34'(product_im[4*g+2]) + 34'(product_im[4*g+3]);
    end
  end

  // Slice sum
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;

  assign total_re = 36'(group_re[0]) + 36'(group_re[1]) + 36'(group_re[2]) + 36'(group_re[3]);
  assign total_im = 36'(group_im[0]) + 36'(group_im[1]) + 36'(group_im[2]) + 36'(group_im[3]);
  assign sum_re = 40'(total_re);
  assign sum_im = 40'(total_im);

endmodule
