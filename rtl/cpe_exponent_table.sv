// Spill exponents of the working-store columns, one entry per address pair
module cpe_exponent_table (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       write,
  input  logic [5:0] write_entry,
  input  logic [7:0] write_data,
  input  logic [5:0] read_entry,
  output logic [7:0] read_data
);

  logic [7:0] entries [64];

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic clk_entry;

    cpe_clock_gate u_gate (.clk(clk), .en((write & (write_entry == 6'(i))) | rst), .test_en(scan_en), .gclk(clk_entry));

    logic [7:0] stored;

    always_ff @(posedge clk_entry) begin
      stored <= write_data;
    end

    assign entries[i] = stored;
  end

  assign read_data = entries[read_entry];

endmodule
