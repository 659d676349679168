// Basis store: eight 256 x 64 SRAMs, SRAM l holding antennas 2l and 2l+1
module cpe_basis_store (
  input  logic        clk,
  input  logic        read,
  input  logic        commit,
  input  logic        init_one,
  input  logic        init_zero,
  input  logic [5:0]  user,
  input  logic [1:0]  col,
  input  logic [1:0]  commit_col,
  input  logic [63:0] commit_data [8],
  output logic [63:0] rdata [8]
);

  localparam logic [31:0] CANONICAL_ONE = 32'd32767;

  logic       enable;
  logic       write;
  logic [7:0] address;

  assign write = commit | init_one | init_zero;
  assign enable = read | write;
  assign address = commit ? {user, commit_col} : {user, col};

  for (genvar l = 0; l < 8; l++) begin : g_sram
    logic [63:0] wdata;
    logic [63:0] canonical;

    // Only slice 0 gets INIT_ONE, so the local antenna index is the global one
    assign canonical[31:0] = (init_one && col == 2'(2*l) && l < 2) ? CANONICAL_ONE : 32'd0;
    assign canonical[63:32] = (init_one && col == 2'(2*l+1) && l < 2) ? CANONICAL_ONE : 32'd0;
    assign wdata = commit ? commit_data[l] : canonical;

    cpe_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (wdata),
      .rdata (rdata[l])
    );
  end

endmodule
