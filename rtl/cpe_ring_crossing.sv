// Ring-to-core request crossing: req and defaults_taken into the core clock, ack,
// core_ready and defaults_pending into the ring clock. The request and answer words
// cross unsynchronized, held by the handshake.
module cpe_ring_crossing (
  input  logic        ring_clk,
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_req,
  input  logic        ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_ack,
  output logic        ring_ack_error,
  output logic [31:0] ring_ack_rdata,
  output logic        ring_core_ready,
  input  logic        ring_defaults_taken,
  output logic        ring_defaults_pending,

  output logic        core_req,
  output logic        core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_ack,
  input  logic        core_ack_error,
  input  logic [31:0] core_ack_rdata,
  input  logic        core_ready,
  input  logic        core_defaults_pending,
  output logic        core_defaults_taken
);

  cpe_sync2 #(.WIDTH(2)) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   ({ring_defaults_taken, ring_req}),
    .q   ({core_defaults_taken, core_req})
  );

  // Not reset with the ring side, so a request in the first cycle after a ring reset
  // already sees the true core_ready and ack
  cpe_sync2 #(.WIDTH(3)) u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   ({core_defaults_pending, core_ready, core_ack}),
    .q   ({ring_defaults_pending, ring_core_ready, ring_ack})
  );

  assign core_req_write = ring_req_write;
  assign core_req_addr = ring_req_addr;
  assign core_req_wdata = ring_req_wdata;
  assign ring_ack_error = core_ack_error;
  assign ring_ack_rdata = core_ack_rdata;

endmodule
