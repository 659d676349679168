// Port rules of cpe_top that hold in every run
`timescale 1ns/1ps

module cpe_tb_ports #(
  parameter int INIT_CYCLES = 256
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         srs_valid,
  input  logic         srs_ready,
  input  logic         srs_last,
  input  logic         pred_valid,
  input  logic         pred_ready,
  input  logic [255:0] pred_data,
  input  logic [5:0]   pred_user,
  input  logic [2:0]   pred_group,
  input  logic         pred_last,
  input  logic         ring_in_ready,
  input  logic         ring_out_valid,
  output int           errors
);

  // Nothing is judged before the first edge in reset. After that, srs_ready
  // and pred_valid must be low at every edge with rst_n low, because they fall
  // with the assertion itself. The ring ports may still show their old value at
  // the first ring edge after ring_rst_n falls, so their rule starts at the
  // second edge in reset.
  logic         ring_low_before = 1'b0;
  int           core_edges_since_release = 0;
  logic         core_was_reset = 1'b0;
  logic         ring_was_reset = 1'b0;
  logic         pred_quiet = 1'b0;
  logic         stalled = 1'b0;
  logic [265:0] stalled_beat = '0;

  initial errors = 0;

  function automatic void report(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Core side
  always @(posedge clk) begin
    logic         core_low;
    logic         judged;
    logic         known;
    logic [265:0] beat;

    core_low = (rst_n !== 1'b1);
    judged = core_was_reset;
    beat = {pred_last, pred_group, pred_user, pred_data};

    if (core_low) begin
      core_was_reset = 1'b1;
      core_edges_since_release = 0;
      pred_quiet = 1'b1;
    end else if (core_was_reset && core_edges_since_release < INIT_CYCLES + 1) begin
      core_edges_since_release++;
    end

    // ready and valid while the core is in reset or initializing
    if (core_low && judged) begin
      if (srs_ready !== 1'b0)
        report($sformatf("srs_ready is %b while rst_n is low", srs_ready));
      if (pred_valid !== 1'b0)
        report($sformatf("pred_valid is %b while rst_n is low", pred_valid));
    end
    if (!core_low && core_was_reset && core_edges_since_release <= INIT_CYCLES && srs_ready !== 1'b0)
      report($sformatf("srs_ready is %b %0d cycles after rst_n was released, before the initialization sweep can end",
                       srs_ready, core_edges_since_release));

    // no prediction before a new snapshot has entered
    if (!core_low && pred_quiet && pred_valid !== 1'b0)
      report("pred_valid rose after a core reset before any snapshot was accepted");
    if (!core_low && srs_valid === 1'b1 && srs_ready === 1'b1 && srs_last === 1'b1)
      pred_quiet = 1'b0;

    // held beat while pred_ready is low
    if (!core_low && stalled) begin
      if (pred_valid !== 1'b1)
        report("pred_valid fell while a beat was waiting for pred_ready");
      else if (beat !== stalled_beat)
        report($sformatf("prediction beat changed while waiting for pred_ready: was user %0d group %0d last %b data %h, now user %0d group %0d last %b data %h",
                         stalled_beat[261:256], stalled_beat[264:262], stalled_beat[265], stalled_beat[255:0],
                         pred_user, pred_group, pred_last, pred_data));
    end
    stalled = core_was_reset && !core_low && pred_valid === 1'b1 && pred_ready !== 1'b1;
    stalled_beat = beat;

    // control outputs known once both resets have acted
    known = !$isunknown({srs_ready, pred_valid, pred_last});
    if (core_was_reset && ring_was_reset && !core_low && !known)
      report($sformatf("unknown control output: srs_ready %b pred_valid %b pred_last %b", srs_ready, pred_valid, pred_last));
  end

  // Ring side
  always @(posedge ring_clk) begin
    logic ring_low;

    ring_low = (ring_rst_n !== 1'b1);
    if (ring_low)
      ring_was_reset = 1'b1;

    if (ring_low && ring_low_before) begin
      if (ring_in_ready !== 1'b0)
        report($sformatf("ring_in_ready is %b while ring_rst_n is low", ring_in_ready));
      if (ring_out_valid !== 1'b0)
        report($sformatf("ring_out_valid is %b while ring_rst_n is low", ring_out_valid));
    end

    if (core_was_reset && ring_was_reset && !ring_low && $isunknown({ring_in_ready, ring_out_valid}))
      report($sformatf("unknown control output: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));

    ring_low_before = ring_low;
  end

endmodule
