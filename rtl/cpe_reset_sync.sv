// Reset synchronizer: asynchronous assertion, synchronous release
module cpe_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_en,
  output logic rst
);

  logic [1:0] release_chain;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_chain <= '0;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // Held inactive during scan shift so that the scan flops can load
  assign rst = ~release_chain[1] & ~scan_en;

endmodule
