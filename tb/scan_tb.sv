// Scan shift testbench for the stitched netlist of cpe_slice, or of cpe_top with SCAN_TOP defined
`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 40;
`else
  localparam int PORTS = 8;
`endif
  localparam int GUARD = 16;
  localparam int MAX_REPORTS = 5;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  // Resets stay released: in shift the core reset is held off by scan_en.
`ifdef SCAN_TOP
  cpe_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .srs_valid      (1'b0),
    .srs_ready      (),
    .srs_data       ('0),
    .srs_user       ('0),
    .srs_group      ('0),
    .srs_last       (1'b0),
    .srs_epoch_end  (1'b0),
    .pred_valid     (),
    .pred_ready     (1'b0),
    .pred_data      (),
    .pred_user      (),
    .pred_group     (),
    .pred_last      (),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  ()
  );
`else
  cpe_slice dut (
    .clk        (clk),
    .rst        (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .snap_valid (1'b0),
    .snap_beat  ('0),
    .snap_data  ('0),
    .cmd_valid  (1'b0),
    .cmd_data   ('0),
    .coef_valid (1'b0),
    .coef_sel   ('0),
    .coef_data  ('0),
    .coef_exp   ('0),
    .part_valid (),
    .part_data  (),
    .part_exp   (),
    .expn_valid (),
    .expn_data  ()
  );
`endif

  // chain table: port, clock (0 clk, 1 ring_clk), length, inverted
  bit          used     [PORTS];
  int unsigned length   [PORTS];
  bit          inverted [PORTS];
  int unsigned clock    [PORTS];
  int unsigned seed = 1;
  real         period_ns = 10.0;

  // Bit k shifted into a chain: a random stretch as long as the chain, then
  // one 1 walking in zeros and one 0 walking in ones
  function automatic bit stream_bit(int unsigned chain, int unsigned k);
    int unsigned walk;
    int unsigned mixed;
    if (k < length[chain]) begin
      mixed = k * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77 ^ seed * 32'hC2B2AE3D;
      mixed = (mixed ^ (mixed >> 15)) * 32'h2C1B3C6D;
      mixed = (mixed ^ (mixed >> 12)) * 32'h297A2D39;
      return mixed[16];
    end
    walk = k - length[chain];
    if (walk < 2 * GUARD + 1) return walk == GUARD;
    if (walk < 4 * GUARD + 2) return walk != 3 * GUARD + 1;
    return 1'b0;
  endfunction

  function automatic int unsigned stream_length(int unsigned chain);
    return length[chain] + 4 * GUARD + 2;
  endfunction

  initial begin
    string       table_path;
    int          file;
    int          fields;
    int unsigned chain;
    int unsigned chain_clock;
    int unsigned chain_length;
    int unsigned chain_inverted;
    int unsigned chains;
    int unsigned cycles;
    int unsigned errors [PORTS];
    int unsigned checked [PORTS];
    int unsigned ones [PORTS];
    int unsigned walk_seen [PORTS];
    int unsigned total_errors;
    bit          expected;
    logic        observed;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("chains=%s", table_path)) $fatal(1, "no +chains=FILE");

    // chain table
    file = $fopen(table_path, "r");
    if (file == 0) $fatal(1, "can't open %s", table_path);
    chains = 0;
    forever begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, chain_clock, chain_length, chain_inverted);
      if (fields != 4) break;
      if (chain >= PORTS || used[chain] || chain_length == 0) $fatal(1, "bad chain table line for chain %0d", chain);
      used[chain] = 1'b1;
      clock[chain] = chain_clock;
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      chains++;
    end
    $fclose(file);
    for (int port = 0; port < PORTS; port++) begin
      if (!used[port]) $fatal(1, "scan_out[%0d] has no chain in %s", port, table_path);
    end

    cycles = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (length[port] + stream_length(port) > cycles) cycles = length[port] + stream_length(port);
    end
    $display("scan: %0d chains, %0d shift cycles, seed %0d", chains, cycles, seed);

    // Shift: scan_out is read and scan_in set while the clocks are low, so
    // that at cycle k the output holds the bit shifted in at k - length.
    #(period_ns);
    for (int unsigned k = 0; k <= cycles; k++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (k >= length[port] && k - length[port] < stream_length(port)) begin
          expected = stream_bit(port, k - length[port]) ^ inverted[port];
          observed = scan_out[port];
          checked[port]++;
          if (observed !== expected) begin
            errors[port]++;
            if (errors[port] <= MAX_REPORTS) begin
              $display("ERROR scan_out[%0d] cycle %0d: %b, expected %b (bit %0d shifted in)",
                       port, k, observed, expected, k - length[port]);
            end
          end
          if ((observed ^ inverted[port]) === 1'b1) ones[port]++;
          if (k - length[port] == length[port] + GUARD && observed === expected) walk_seen[port] = k;
        end
        scan_in[port] = k < stream_length(port) ? stream_bit(port, k) : 1'b0;
      end
      #(period_ns / 2.0);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    // summary
    total_errors = 0;
    for (int port = 0; port < PORTS; port++) begin
      $display("chain %2d %s length %5d %s checked %5d ones %5d walking one out at %5d errors %0d",
               port, clock[port] ? "ring_clk" : "clk     ", length[port], inverted[port] ? "inverted" : "direct  ",
               checked[port], ones[port], walk_seen[port], errors[port]);
      if (checked[port] != stream_length(port)) begin
        $display("ERROR scan_out[%0d] checked %0d bits of %0d", port, checked[port], stream_length(port));
        errors[port]++;
      end
      total_errors += errors[port];
    end
    if (total_errors != 0) begin
      $error("SCAN FAIL: %0d errors", total_errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
