// 256 x 128 single-port SRAM with a registered read
module cpe_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic        read_issued;

  fakeram_256x128 u_ram (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Capture read data
  // The macro output is only good in the cycle after a read, so it is
  // captured then and held until the next read returns.
  always_ff @(posedge clk) begin
    read_issued <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule
