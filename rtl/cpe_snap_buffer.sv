// Two snapshot buffers of four 128-bit beats
module cpe_snap_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [2:0]   beat_index,
  input  logic [127:0] beat_data,
  input  logic         read_buffer,
  input  logic         read_half,
  output logic [255:0] read_data
);

  logic [127:0] beats [8];

  for (genvar b = 0; b < 8; b++) begin : g_beat
    logic clk_beat;
    logic load;

    assign load = beat_valid & (beat_index == 3'(b));

    cpe_clock_gate u_gate (.clk(clk), .en(load | rst), .test_en(scan_en), .gclk(clk_beat));

    logic [127:0] stored;

    always_ff @(posedge clk_beat) begin
      stored <= beat_data;
    end

    assign beats[b] = stored;
  end

  // Beats 2h and 2h+1 make one working-store word
  assign read_data = {beats[{read_buffer, read_half, 1'b1}], beats[{read_buffer, read_half, 1'b0}]};

endmodule
