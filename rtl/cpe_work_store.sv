// Working store: four 128 x 64 SRAMs side by side as one 256-bit port
module cpe_work_store (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  for (genvar i = 0; i < 4; i++) begin : g_sram
    cpe_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (wdata[64*i +: 64]),
      .rdata (rdata[64*i +: 64])
    );
  end

endmodule
