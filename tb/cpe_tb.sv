// Self-checking top-level testbench of cpe_top
`timescale 1ns/1ps

module cpe_tb;

  localparam int SRS_DEPTH  = 131072;
  localparam int PRED_DEPTH = 65536;
  localparam int RING_DEPTH = 1024;
  localparam int TAGS       = 4096;
  localparam int MAX_ERRORS = 10;

  localparam int INIT_CYCLES      = 256;
  localparam int INIT_SLACK       = 32;
  localparam int WATCHDOG_CYCLES  = 40000;
  localparam int FRAME_CYCLES     = (cpe_pkg::LANES == 8) ? 16 : 32;
  localparam int COUNTER_SETTLE_CYCLES = 1000;

  // Ring packets and registers
  localparam logic [1:0]  RING_READ  = 2'd0;
  localparam logic [1:0]  RING_WRITE = 2'd1;
  localparam logic [1:0]  RING_OK    = 2'd2;
  localparam logic [1:0]  RING_ERROR = 2'd3;
  localparam logic [7:0]  NODE       = 8'h21;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0001;
  localparam logic [15:0] ADDR_CONFIG     = 16'h0002;
  localparam logic [15:0] ADDR_SNAPSHOTS  = 16'h0003;
  localparam logic [15:0] ADDR_MALFORMED  = 16'h0004;
  localparam logic [15:0] ADDR_COMMITS    = 16'h0005;
  localparam logic [15:0] ADDR_DROPS      = 16'h0006;
  localparam logic [15:0] ADDR_TAP_STAGE0 = 16'h0008;
  localparam logic [15:0] ADDR_TAP_LOAD   = 16'h000C;

  localparam logic [31:0] ID_VALUE     = 32'h4350_4531;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0808;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_0F1F;
  localparam logic [31:0] CONFIG_TEST  = 32'h0000_0A13;
  localparam logic [31:0] STATUS_READY = 32'h0000_0001;
  localparam logic [31:0] STATUS_TAPS  = 32'h0000_0002;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG   = 2;
  localparam int READY_HELD   = 3;

  // Ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  logic         srs_valid = 1'b0;
  wire          srs_ready;
  logic [127:0] srs_data = '0;
  logic [5:0]   srs_user = '0;
  logic [2:0]   srs_group = '0;
  logic         srs_last = 1'b0;
  logic         srs_epoch_end = 1'b0;

  wire          pred_valid;
  logic         pred_ready = 1'b0;
  wire  [255:0] pred_data;
  wire  [5:0]   pred_user;
  wire  [2:0]   pred_group;
  wire          pred_last;

  logic         ring_in_valid = 1'b0;
  wire          ring_in_ready;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  logic         ring_out_ready = 1'b0;
  wire  [31:0]  ring_out_data;

  cpe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .srs_valid      (srs_valid),
    .srs_ready      (srs_ready),
    .srs_data       (srs_data),
    .srs_user       (srs_user),
    .srs_group      (srs_group),
    .srs_last       (srs_last),
    .srs_epoch_end  (srs_epoch_end),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .pred_user      (pred_user),
    .pred_group     (pred_group),
    .pred_last      (pred_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  int port_errors;

  cpe_tb_ports #(
    .INIT_CYCLES (INIT_CYCLES)
  ) ports (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .srs_valid      (srs_valid),
    .srs_ready      (srs_ready),
    .srs_last       (srs_last),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .pred_user      (pred_user),
    .pred_group     (pred_group),
    .pred_last      (pred_last),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .errors         (port_errors)
  );

  // Run options
  string   test_name = "workload";
  int      seed = 1;
  real     period_ns = 0.740;
  real     ring_period_ns = 5.0;
  real     ring_phase_ns = 1.414;
  realtime clk_high = 0.370;
  realtime clk_low = 0.370;
  realtime core_reset_length = 23.68;
  realtime ring_reset_length = 20.0;
  int      offset_step = 1;
  int      short_snapshots = 2;
  string   short_case = "workload";
  bit      setup_done = 1'b0;

  int unsigned rng_test = 1;
  int unsigned rng_srs = 2;
  int unsigned rng_ready = 3;
  int unsigned rng_ring = 4;

  // Xorshift streams, one for each process. They are stepped by plain
  // assignment, because Verilator dropped the write-back of an inout argument
  // holding the state.
  function automatic int unsigned step(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int pick(input int unsigned state, input int low, input int high);
    return low + int'(state % (high - low + 1));
  endfunction

  initial begin : setup
    int period_ps;
    int high_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("offset_step=%d", offset_step));
    void'($value$plusargs("short_snapshots=%d", short_snapshots));
    void'($value$plusargs("short_case=%s", short_case));

    // Core clock rounded to the picosecond, ring clock at a phase that
    // never lines up with a core edge for long
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk_high = high_ps / 1000.0;
    clk_low = (period_ps - high_ps) / 1000.0;
    ring_phase_ns = 1.414 + 0.1733 * (seed % 11);

    core_reset_length = 32.0 * period_ps / 1000.0;
    if (core_reset_length < 4.0 * ring_period_ns)
      core_reset_length = 4.0 * ring_period_ns;
    ring_reset_length = 4.0 * ring_period_ns;

    rng_test  = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    rng_srs   = 32'h7F4A_7C15 ^ (seed * 32'hC2B2_AE35);
    rng_ready = 32'h1656_67B1 ^ (seed * 32'h27D4_EB2F);
    rng_ring  = 32'h2545_F491 ^ (seed * 32'h1656_67B1);
    if (rng_test == 0) rng_test = 1;
    if (rng_srs == 0) rng_srs = 1;
    if (rng_ready == 0) rng_ready = 1;
    if (rng_ring == 0) rng_ring = 1;

    $display("INFO test %s seed %0d clk %0.3f ns ring_clk %0.3f ns phase %0.4f ns lanes %0d",
             test_name, seed, period_ps / 1000.0, ring_period_ns, ring_phase_ns, cpe_pkg::LANES);
    setup_done = 1'b1;
  end

  // Clocks
  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    wait (setup_done);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // Within 40 ps of a rising edge
  function automatic bit near_edge(input realtime t, input realtime first, input realtime period);
    realtime phase;
    phase = t - first - period * $floor((t - first) / period);
    return phase < 0.04 || period - phase < 0.04;
  endfunction

  // Errors and the end of a run
  int     errors = 0;
  longint cycle = 0;
  longint last_progress = 0;
  int     ready_low_cycles = 0;
  int     ready_longest_stall = 0;
  bit     reset_applied = 1'b0;

  function automatic void stop_run();
    $display("INFO %0d cycles, pred_ready low in %0d, longest stall %0d cycles", cycle, ready_low_cycles, ready_longest_stall);
    if (errors + port_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors + port_errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns [%s]: %s", $realtime, test_name, message);
    if (errors + port_errors >= MAX_ERRORS)
      stop_run();
  endfunction

  always @(port_errors)
    if (errors + port_errors >= MAX_ERRORS)
      stop_run();

  // Cycle count and watchdog
  always @(posedge clk) begin
    cycle++;
    if (cycle - last_progress > longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", WATCHDOG_CYCLES));
      stop_run();
    end
  end

  task automatic note_progress();
    last_progress = cycle;
  endtask

  // Case files
  logic [143:0] srs_mem   [0:SRS_DEPTH];
  logic [271:0] pred_mem  [0:PRED_DEPTH];
  logic [271:0] alt_mem   [0:PRED_DEPTH];
  logic [31:0]  count_mem [0:4];
  logic [79:0]  ring_mem  [0:RING_DEPTH];
  int           srs_total;
  int           pred_total;
  int           ring_total;
  bit           have_alt;
  string        case_name = "";

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int entry_count(input logic [31:0] line0, input int depth, input string path);
    if ($isunknown(line0) || line0 > depth) begin
      fail($sformatf("%s: bad entry count %h", path, line0));
      stop_run();
    end
    return int'(line0);
  endfunction

  task automatic load_case(input string name);
    string dir;

    if (name == case_name)
      return;
    dir = {"tests/cases/", name, "/"};

    if (!file_exists({dir, "srs.hex"}) || !file_exists({dir, "pred.hex"}) || !file_exists({dir, "counts.hex"})) begin
      fail($sformatf("case %s is missing srs.hex, pred.hex or counts.hex under %s", name, dir));
      stop_run();
    end

    $readmemh({dir, "srs.hex"}, srs_mem);
    $readmemh({dir, "pred.hex"}, pred_mem);
    $readmemh({dir, "counts.hex"}, count_mem);
    srs_total = entry_count(srs_mem[0][31:0], SRS_DEPTH, {dir, "srs.hex"});
    pred_total = entry_count(pred_mem[0][31:0], PRED_DEPTH, {dir, "pred.hex"});
    void'(entry_count(count_mem[0], 4, {dir, "counts.hex"}));
    if (count_mem[0] != 4)
      fail($sformatf("%scounts.hex holds %0d entries, not 4", dir, count_mem[0]));

    have_alt = file_exists({dir, "pred_alt.hex"});
    if (have_alt) begin
      $readmemh({dir, "pred_alt.hex"}, alt_mem);
      if (entry_count(alt_mem[0][31:0], PRED_DEPTH, {dir, "pred_alt.hex"}) != pred_total)
        fail($sformatf("%spred_alt.hex and pred.hex differ in length", dir));
    end

    ring_total = 0;
    if (file_exists({dir, "ring.hex"})) begin
      $readmemh({dir, "ring.hex"}, ring_mem);
      ring_total = entry_count(ring_mem[0][31:0], RING_DEPTH, {dir, "ring.hex"});
    end

    if (pred_total != 8 * int'(count_mem[1]))
      fail($sformatf("case %s: %0d prediction beats against %0d snapshots in counts.hex", name, pred_total, count_mem[1]));

    case_name = name;
    $display("INFO case %s: %0d SRS beats, %0d prediction beats, %0d ring operations, %0s",
             name, srs_total, pred_total, ring_total, have_alt ? "with pred_alt.hex" : "no pred_alt.hex");
  endtask

  // First user that a case sends
  function automatic logic [5:0] first_user();
    return srs_mem[1][133:128];
  endfunction

  // SRS driver
  int  srs_limit;
  int  srs_sent;
  bit  srs_abort = 1'b0;
  bit  srs_random_gaps = 1'b0;
  bit  srs_busy = 1'b0;
  bit  stall_at_epoch_end = 1'b0;
  int  snapshots_accepted;
  longint snapshot_cycle [0:SRS_DEPTH / 16];
  longint snapshot_waits [0:SRS_DEPTH / 16];
  // Acceptance of each snapshot's first beat, from 0 for a case's first snapshot
  int  snapshots_started;
  bit  srs_in_snapshot = 1'b0;
  longint snapshot_start_cycle [0:SRS_DEPTH / 16];
  longint snapshot_start_waits [0:SRS_DEPTH / 16];
  longint srs_wait_cycles = 0;

  // Beat after which the driver offers nothing until srs_hold_release
  int  srs_hold_beat = 0;
  bit  srs_hold_release = 1'b0;

  int  stall_request_delay = 0;
  int  stall_request_length = 0;

  // Handshakes are seen by static processes at the edge. A task that waits on
  // an edge may resume after the DUT's registers have updated, as one simulator
  // does, so tasks wait on these events instead of sampling outputs themselves.
  int srs_accepts = 0;
  logic [143:0] srs_offered = '0;
  event srs_accepted;

  // Cycles with no beat offered are counted, to show that a rate is the block's own
  always @(posedge clk) begin
    if (srs_busy && srs_valid !== 1'b1)
      srs_wait_cycles++;
    if (srs_valid === 1'b1 && srs_ready === 1'b1) begin
      srs_accepts++;
      -> srs_accepted;
      note_progress();
      if (!srs_in_snapshot && snapshots_started <= SRS_DEPTH / 16) begin
        snapshot_start_cycle[snapshots_started] = cycle;
        snapshot_start_waits[snapshots_started] = srs_wait_cycles;
        snapshots_started++;
      end
      srs_in_snapshot = !srs_offered[137];
      if (srs_offered[137]) begin
        snapshot_cycle[snapshots_accepted] = cycle;
        snapshot_waits[snapshots_accepted] = srs_wait_cycles;
        snapshots_accepted++;
      end
      if (stall_at_epoch_end && srs_offered[137] && srs_offered[138] && stall_request_length == 0) begin
        rng_srs = step(rng_srs);
        stall_request_delay = pick(rng_srs, 0, 3 * FRAME_CYCLES);
        rng_srs = step(rng_srs);
        stall_request_length = pick(rng_srs, 2 * FRAME_CYCLES, 12 * FRAME_CYCLES);
      end
    end
  end

  // Inputs change on falling edges, or at reset edges that are clear of rising edges
  task automatic drive_srs(input bit first_now);
    logic [143:0] beat;
    int gap;
    int seen;

    srs_busy = 1'b1;
    if (!first_now)
      @(negedge clk);
    for (int i = 1; i <= srs_limit && !srs_abort; i++) begin
      beat = srs_mem[i];
      gap = int'(beat[143:139]);
      if (i == 1 && first_now)
        gap = 0;
      if (srs_random_gaps) begin
        rng_srs = step(rng_srs);
        if (pick(rng_srs, 0, 99) < 25) begin
          rng_srs = step(rng_srs);
          gap += pick(rng_srs, 1, 12);
        end
      end

      if (gap > 0) begin
        srs_valid = 1'b0;
        for (int k = 0; k < gap && !srs_abort; k++)
          @(negedge clk);
        if (srs_abort)
          break;
      end

      seen = srs_accepts;
      srs_offered = beat;
      srs_valid = 1'b1;
      srs_data = beat[127:0];
      srs_user = beat[133:128];
      srs_group = beat[136:134];
      srs_last = beat[137];
      srs_epoch_end = beat[138];
      while (srs_accepts == seen && !srs_abort)
        @(srs_accepted or posedge srs_abort);
      if (srs_accepts == seen)
        break;
      srs_sent = i;
      @(negedge clk);
      if (i == srs_hold_beat) begin
        srs_valid = 1'b0;
        wait (srs_hold_release || srs_abort);
        @(negedge clk);
      end
    end
    srs_valid = 1'b0;
    srs_busy = 1'b0;
  endtask

  // pred_ready patterns
  int ready_mode = READY_ALWAYS;
  int ready_hold = 0;
  int stall_delay = 0;
  int stall_left = 0;
  int ready_low_run = 0;

  // The design's outputs mean nothing before its first reset. In READY_HELD
  // the test itself drives pred_ready.
  always @(negedge clk) begin
    case (reset_applied ? ready_mode : -1)
      READY_RANDOM: begin
        if (ready_hold == 0) begin
          rng_ready = step(rng_ready);
          pred_ready = pick(rng_ready, 0, 99) < 60;
          rng_ready = step(rng_ready);
          ready_hold = pick(rng_ready, 1, 16);
        end
        ready_hold--;
      end
      READY_LONG: begin
        if (stall_request_length > 0 && stall_left == 0 && stall_delay == 0) begin
          stall_delay = stall_request_delay + 1;
          stall_left = stall_request_length;
          stall_request_length = 0;
        end
        if (stall_delay > 0)
          stall_delay--;
        if (stall_delay == 0 && stall_left > 0) begin
          pred_ready = 1'b0;
          stall_left--;
        end else begin
          rng_ready = step(rng_ready);
          pred_ready = pick(rng_ready, 0, 99) < 97;
        end
      end
      READY_ALWAYS: pred_ready = 1'b1;
      READY_HELD: ;
      default: pred_ready = 1'b0;
    endcase
    ready_low_run = (pred_ready || !reset_applied) ? 0 : ready_low_run + 1;
    if (ready_low_run > 0)
      ready_low_cycles++;
    if (ready_low_run > ready_longest_stall)
      ready_longest_stall = ready_low_run;
  end

  // Prediction scoreboard
  bit       sb_armed = 1'b0;
  int       sb_next = 1;
  int       sb_last_line = 0;
  bit [1:0] sb_choice = 2'b01;
  int       sb_alt_predictions = 0;
  int       pred_transfers = 0;

  task automatic arm_scoreboard(input int lines);
    sb_next = 1;
    sb_last_line = lines;
    sb_choice = have_alt ? 2'b11 : 2'b01;
    sb_alt_predictions = 0;
    sb_armed = 1'b1;
  endtask

  function automatic string describe_beat(input logic [271:0] beat);
    return $sformatf("user %0d group %0d last %b data %h", beat[261:256], beat[264:262], beat[265], beat[255:0]);
  endfunction

  function automatic string first_difference(input logic [271:0] expected, input logic [271:0] got);
    for (int a = 0; a < 8; a++)
      if (got[32 * a +: 32] !== expected[32 * a +: 32])
        return $sformatf("first differing antenna %0d: expected I %0d Q %0d, got I %0d Q %0d", a,
                         $signed(expected[32 * a +: 16]), $signed(expected[32 * a + 16 +: 16]),
                         $signed(got[32 * a +: 16]), $signed(got[32 * a + 16 +: 16]));
    return "data equal, side fields differ";
  endfunction

  always @(posedge clk) begin
    logic [271:0] got;
    bit main_match;
    bit alt_match;
    string note;

    if (pred_valid === 1'b1 && pred_ready === 1'b1) begin
      note_progress();
      pred_transfers++;
      got = {6'b0, pred_last, pred_group, pred_user, pred_data};
      if (!sb_armed || sb_next > sb_last_line) begin
        fail($sformatf("prediction beat with nothing expected (case %s, %0d of %0d beats received): %s",
                       case_name, sb_next - 1, sb_last_line, describe_beat(got)));
      end else begin
        main_match = (got === pred_mem[sb_next]);
        alt_match = have_alt && (got === alt_mem[sb_next]);
        if (!((sb_choice[0] && main_match) || (sb_choice[1] && alt_match))) begin
          note = "";
          if (main_match || alt_match)
            note = ", but earlier beats of this prediction came from the other file";
          else if (have_alt)
            note = ", and pred_alt.hex differs too";
          fail($sformatf("case %s prediction %0d beat %0d (line %0d): expected %s, got %s; %s%s",
                         case_name, (sb_next - 1) / 8, (sb_next - 1) % 8, sb_next,
                         describe_beat(pred_mem[sb_next]), describe_beat(got),
                         first_difference(pred_mem[sb_next], got), note));
          // judge the rest of this prediction on its own
          sb_choice = have_alt ? 2'b11 : 2'b01;
        end else begin
          sb_choice &= {alt_match, main_match};
        end
        if (pred_mem[sb_next][265]) begin
          if (sb_choice == 2'b10)
            sb_alt_predictions++;
          sb_choice = have_alt ? 2'b11 : 2'b01;
        end
        sb_next++;
      end
    end
  end

  // Ring agent: a request is consumed and answered, other packets come back as sent
  typedef struct {
    bit          forward;
    logic [31:0] word0;
    logic [31:0] word1;
    bit          allow_ok;
    bit          allow_error;
    logic [31:0] mask;
    logic [31:0] value;
    int          tag;
  } ring_expect_t;

  ring_expect_t ring_expected [$];
  logic [31:0]  ring_received [$];
  int           ring_next_tag = 0;
  int           ring_status [0:TAGS-1];
  logic [31:0]  ring_data [0:TAGS-1];
  logic [1:0]   ring_answer_type [0:TAGS-1];
  realtime      ring_answer_time [0:TAGS-1];
  realtime      ring_sent_time;
  realtime      ring_first_word_time;
  bit           ring_random_ready = 1'b0;
  bit           ring_out_hold = 1'b0;
  bit           ring_late_words = 1'b0;

  function automatic logic [31:0] header(input logic [1:0] kind, input logic [7:0] node, input logic [15:0] address);
    return {kind, 6'b0, node, address};
  endfunction

  function automatic int packet_words(input logic [31:0] first);
    return (first[31:30] == RING_READ) ? 1 : 2;
  endfunction

  always @(negedge ring_clk) begin
    rng_ring = step(rng_ring);
    ring_out_ready = reset_applied && !ring_out_hold && (!ring_random_ready || pick(rng_ring, 0, 99) < 70);
  end

  always @(posedge ring_clk) begin
    ring_expect_t expected;
    logic [31:0] first;
    logic [31:0] second;

    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      note_progress();
      if (ring_received.size() == 0)
        ring_first_word_time = $realtime;
      ring_received.push_back(ring_out_data);
      first = ring_received[0];
      if ($isunknown(first)) begin
        fail($sformatf("unknown word on ring_out: %h", first));
        ring_received.delete();
      end else if (ring_received.size() == packet_words(first)) begin
        second = ring_received[ring_received.size() - 1];
        ring_received.delete();
        if (ring_expected.size() == 0) begin
          fail($sformatf("ring packet with nothing outstanding: %h %h", first, second));
        end else begin
          expected = ring_expected.pop_front();
          if (expected.forward) begin
            if (first !== expected.word0 || (packet_words(first) == 2 && second !== expected.word1))
              fail($sformatf("forwarded ring packet changed: sent %h %h, got %h %h",
                             expected.word0, expected.word1, first, second));
          end else if (first[31:30] == RING_OK && expected.allow_ok) begin
            if (first[29:0] !== expected.word0[29:0])
              fail($sformatf("response header %h does not answer request %h", first, expected.word0));
            else if ((second & expected.mask) !== (expected.value & expected.mask))
              fail($sformatf("ring access %h answered OK with %h, expected %h under mask %h",
                             expected.word0, second, expected.value, expected.mask));
          end else if (first[31:30] == RING_ERROR && expected.allow_error) begin
            if (first[29:0] !== expected.word0[29:0])
              fail($sformatf("response header %h does not answer request %h", first, expected.word0));
            else if (second !== 32'h0)
              fail($sformatf("error response to %h carries data %h, not zero", expected.word0, second));
          end else begin
            fail($sformatf("ring access %h (address %h) answered %h %h, expected %s",
                           expected.word0, expected.word0[15:0], first, second,
                           expected.allow_ok ? (expected.allow_error ? "OK or error" : $sformatf("OK with %h", expected.value))
                                             : "an error response"));
          end
          ring_data[expected.tag] = second;
          ring_answer_type[expected.tag] = first[31:30];
          ring_answer_time[expected.tag] = ring_first_word_time;
          ring_status[expected.tag] = 1;
        end
      end
    end
  end

  // Drop what a ring reset has lost
  task automatic ring_flush();
    foreach (ring_expected[i])
      ring_status[ring_expected[i].tag] = 2;
    ring_expected.delete();
    ring_received.delete();
  endtask

  int ring_in_accepts = 0;
  event ring_in_accepted;

  always @(posedge ring_clk)
    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1 && ring_rst_n === 1'b1) begin
      ring_in_accepts++;
      -> ring_in_accepted;
      ring_sent_time = $realtime;
      note_progress();
    end

  // A word offered while ring_rst_n falls is dropped with the reset
  task automatic ring_put(input logic [31:0] word, output bit sent);
    int seen;

    if (near_edge($realtime, ring_phase_ns, ring_period_ns))
      @(negedge ring_clk);
    seen = ring_in_accepts;
    ring_in_valid = 1'b1;
    ring_in_data = word;
    while (ring_in_accepts == seen && ring_rst_n === 1'b1)
      @(ring_in_accepted or negedge ring_rst_n);
    sent = (ring_in_accepts != seen);
    if (sent)
      @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  int ring_resets = 0;

  always @(negedge ring_rst_n)
    ring_resets++;

  // Second word of a packet, up to three ring cycles late when asked for. A
  // ring reset in the gap has lost the packet, so the word is not sent.
  task automatic ring_put_second(input logic [31:0] word, output bit sent);
    int resets;

    resets = ring_resets;
    if (ring_late_words) begin
      rng_ring = step(rng_ring);
      repeat (pick(rng_ring, 0, 3)) @(negedge ring_clk);
    end
    sent = 1'b0;
    if (ring_resets == resets)
      ring_put(word, sent);
  endtask

  task automatic ring_request(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                              input bit allow_ok, input bit allow_error,
                              input logic [31:0] mask, input logic [31:0] value, output int tag);
    ring_expect_t expected;
    bit sent;

    tag = ring_next_tag;
    ring_next_tag = (ring_next_tag + 1) % TAGS;
    ring_status[tag] = 0;
    expected.forward = 1'b0;
    expected.word0 = header(kind, NODE, address);
    expected.word1 = data;
    expected.allow_ok = allow_ok;
    expected.allow_error = allow_error;
    expected.mask = (kind == RING_WRITE) ? 32'hFFFF_FFFF : mask;
    expected.value = (kind == RING_WRITE) ? 32'h0 : value;
    expected.tag = tag;
    ring_expected.push_back(expected);

    ring_put(expected.word0, sent);
    if (sent && kind == RING_WRITE)
      ring_put_second(data, sent);
  endtask

  // Polled rather than waited on, because one simulator copies the whole
  // array at every evaluation to watch an element of it
  task automatic ring_wait(input int tag);
    while (ring_status[tag] == 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                           output logic [31:0] data);
    int tag;
    ring_request(RING_READ, address, 32'h0, 1'b1, 1'b0, mask, value, tag);
    ring_wait(tag);
    data = ring_data[tag];
  endtask

  task automatic ring_check(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    ring_read(address, 32'hFFFF_FFFF, value, data);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    int tag;
    ring_request(RING_WRITE, address, data, 1'b1, 1'b0, 32'h0, 32'h0, tag);
    ring_wait(tag);
  endtask

  task automatic ring_expect_error(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data);
    int tag;
    ring_request(kind, address, data, 1'b0, 1'b1, 32'h0, 32'h0, tag);
    ring_wait(tag);
  endtask

  // A packet for another node, or a response, must pass unchanged
  task automatic ring_send_forward(input logic [31:0] word0, input logic [31:0] word1, output int tag);
    ring_expect_t expected;
    bit sent;

    expected.forward = 1'b1;
    expected.word0 = word0;
    expected.word1 = word1;
    expected.allow_ok = 1'b0;
    expected.allow_error = 1'b0;
    expected.mask = 32'h0;
    expected.value = 32'h0;
    expected.tag = ring_next_tag;
    ring_status[expected.tag] = 0;
    ring_next_tag = (ring_next_tag + 1) % TAGS;
    ring_expected.push_back(expected);
    tag = expected.tag;
    ring_put(word0, sent);
    if (sent && packet_words(word0) == 2)
      ring_put_second(word1, sent);
  endtask

  task automatic ring_forward(input logic [31:0] word0, input logic [31:0] word1);
    int tag;
    ring_send_forward(word0, word1, tag);
    ring_wait(tag);
  endtask

  task automatic ring_foreign_traffic();
    logic [31:0] noise;
    rng_test = step(rng_test);
    noise = rng_test;
    ring_forward(header(RING_READ, 8'h30, noise[15:0]), 32'h0);
    ring_forward(header(RING_WRITE, 8'h12, noise[31:16]), ~noise);
    ring_forward(header(RING_OK, NODE, ADDR_SNAPSHOTS), {noise[15:0], noise[31:16]});
    ring_forward(header(RING_ERROR, 8'h44, noise[23:8]), 32'h0);
  endtask

  // Packets back to back into a ring_out that stalls in bursts, so that the
  // node's two-word output queue fills and its answers wait for room
  task automatic ring_queue_pressure(input int rounds);
    int tags [5];
    logic [31:0] noise;
    bit sending;

    for (int round = 0; round < rounds; round++) begin
      rng_test = step(rng_test);
      noise = rng_test;
      sending = 1'b1;
      fork
        begin
          ring_send_forward(header(RING_WRITE, 8'h12, noise[15:0]), ~noise, tags[0]);
          ring_request(RING_READ, ADDR_ID, 32'h0, 1'b1, 1'b0, 32'hFFFF_FFFF, ID_VALUE, tags[1]);
          ring_send_forward(header(RING_READ, 8'h30, noise[31:16]), 32'h0, tags[2]);
          ring_request(RING_READ, ADDR_CONFIG, 32'h0, 1'b1, 1'b0, 32'hFFFF_FFFF, CONFIG_RESET, tags[3]);
          ring_send_forward(header(RING_OK, 8'h44, noise[23:8]), noise, tags[4]);
          sending = 1'b0;
        end
        while (sending) begin
          ring_out_hold = 1'b1;
          rng_ring = step(rng_ring);
          repeat (pick(rng_ring, 1, 6)) @(posedge ring_clk);
          ring_out_hold = 1'b0;
          rng_ring = step(rng_ring);
          repeat (pick(rng_ring, 1, 3)) @(posedge ring_clk);
        end
      join
      for (int i = 0; i < 5; i++)
        ring_wait(tags[i]);
    end
  endtask

  // Counters against counts.hex
  task automatic check_counts(input int snapshots, input bit full);
    logic [31:0] data;
    if (full) begin
      ring_check(ADDR_SNAPSHOTS, count_mem[1]);
      ring_check(ADDR_MALFORMED, count_mem[2]);
      ring_check(ADDR_COMMITS, count_mem[3]);
      ring_check(ADDR_DROPS, count_mem[4]);
    end else begin
      ring_check(ADDR_SNAPSHOTS, snapshots);
      ring_check(ADDR_MALFORMED, 32'h0);
    end
  endtask

  // Ring operations of ring.hex
  task automatic ring_operation(input logic [79:0] op);
    logic [31:0] data;
    if (op[55:48] == 8'h01)
      ring_write(op[47:32], op[31:0]);
    else
      ring_read(op[47:32], 32'hFFFF_FFFF, op[31:0], data);
  endtask

  task automatic ring_ops_before();
    for (int i = 1; i <= ring_total; i++)
      if (ring_mem[i][79:72] == 8'h00)
        ring_operation(ring_mem[i]);
  endtask

  task automatic ring_ops_during();
    for (int i = 1; i <= ring_total; i++) begin
      if (ring_mem[i][79:72] == 8'h01) begin
        wait (srs_sent >= int'(ring_mem[i][71:56]) || srs_abort || !srs_busy);
        if (srs_abort)
          break;
        ring_operation(ring_mem[i]);
      end
    end
  endtask

  // Case runs
  int case_snapshots;

  task automatic start_case(input string name, input int snapshots);
    load_case(name);
    srs_limit = srs_total;
    case_snapshots = int'(count_mem[1]);
    if (snapshots > 0) begin
      // A prefix of whole, well-formed snapshots predicts the first lines of pred.hex
      srs_limit = 16 * snapshots;
      case_snapshots = snapshots;
      if (srs_limit > srs_total)
        fail($sformatf("case %s is shorter than %0d snapshots", name, snapshots));
      for (int i = 1; i <= srs_limit; i++)
        if (srs_mem[i][137] != (i % 16 == 0) || srs_mem[i][136:128] != srs_mem[i - ((i - 1) % 16)][136:128])
          fail($sformatf("case %s: beat %0d breaks the framing of a prefix", name, i));
    end
    srs_sent = 0;
    srs_hold_beat = 0;
    srs_hold_release = 1'b0;
    snapshots_accepted = 0;
    snapshots_started = 0;
    srs_in_snapshot = 1'b0;
    srs_abort = 1'b0;
    arm_scoreboard(8 * case_snapshots);
  endtask

  task automatic wait_predictions();
    while (sb_next <= sb_last_line)
      @(posedge clk);
    repeat (8 * FRAME_CYCLES) @(posedge clk);
  endtask

  int counter_settle_cycles = COUNTER_SETTLE_CYCLES;

  task automatic finish_case(input bit full);
    if (srs_sent != srs_limit)
      fail($sformatf("case %s: %0d of %0d SRS beats were accepted", case_name, srs_sent, srs_limit));
    wait_predictions();
    // COMMITS and DROPS lag the last prediction by the MGS still running
    if (full)
      repeat (counter_settle_cycles - 8 * FRAME_CYCLES) @(posedge clk);
    check_counts(case_snapshots, full);
    sb_armed = 1'b0;
    $display("INFO case %s done at %0.1f ns: %0d snapshots, %0d prediction beats checked, %0d predictions from pred_alt.hex",
             case_name, $realtime, case_snapshots, sb_next - 1, sb_alt_predictions);
  endtask

  task automatic run_case(input string name, input int snapshots);
    start_case(name, snapshots);
    if (snapshots == 0)
      ring_ops_before();
    fork
      drive_srs(1'b0);
      if (snapshots == 0) ring_ops_during();
    join
    finish_case(snapshots == 0);
  endtask

  // Steady-state cycles a snapshot over the middle half
  function automatic int snapshot_period();
    int     first;
    int     last;
    longint count;
    longint span;
    first = snapshots_accepted / 4;
    last = (3 * snapshots_accepted) / 4;
    if (last - first < 4) begin
      fail($sformatf("too few snapshots (%0d) to measure a rate", snapshots_accepted));
      return 0;
    end
    count = longint'(last) - longint'(first);
    span = snapshot_cycle[last] - snapshot_cycle[first];
    $display("INFO %0d cycles for snapshots %0d to %0d, %0.2f cycles a snapshot, %0d of them with no beat offered",
             span, first, last, real'(span) / real'(count), snapshot_waits[last] - snapshot_waits[first]);
    return int'((span + count / 2) / count);
  endfunction

  // Cycles a snapshot from the first beat of snapshot first to that of
  // snapshot last (1-based), over last - first snapshot intervals
  function automatic real start_period(input string what, input int first, input int last);
    longint span;
    if (first < 1 || last <= first || last > snapshots_started) begin
      fail($sformatf("%s: snapshots %0d to %0d, but %0d snapshots started", what, first, last, snapshots_started));
      return 0.0;
    end
    span = snapshot_start_cycle[last - 1] - snapshot_start_cycle[first - 1];
    $display("INFO %s: %0d cycles from the first beat of snapshot %0d to that of snapshot %0d, %0.2f cycles a snapshot, %0d of them with no beat offered",
             what, span, first, last, real'(span) / real'(last - first),
             snapshot_start_waits[last - 1] - snapshot_start_waits[first - 1]);
    return real'(span) / real'(last - first);
  endfunction

  // Resets
  // Reset edges are kept clear of both clocks' rising edges, so that the bench
  // and the design agree on the cycle in which a reset starts or ends
  task automatic clear_of_edges();
    while (near_edge($realtime, clk_low, clk_low + clk_high) || near_edge($realtime, ring_phase_ns, ring_period_ns))
      #(0.05);
  endtask

  realtime core_reset_start = 0.0;

  always @(negedge rst_n)
    core_reset_start = $realtime;

  task automatic pulse_core_reset();
    clear_of_edges();
    rst_n = 1'b0;
    #(core_reset_length);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    clear_of_edges();
    ring_rst_n = 1'b0;
    #(ring_reset_length);
    clear_of_edges();
    ring_rst_n = 1'b1;
  endtask

  int      sweep_cycles = INIT_CYCLES;
  realtime ready_time;

  task automatic wait_core_ready();
    longint released;

    wait (rst_n === 1'b1);
    released = cycle;
    wait (srs_ready === 1'b1);
    ready_time = $realtime;
    sweep_cycles = int'(cycle - released);
    note_progress();
    $display("INFO srs_ready rose %0d cycles after rst_n was released", cycle - released);
    if (cycle - released > longint'(INIT_CYCLES) + longint'(INIT_SLACK))
      fail($sformatf("srs_ready rose %0d cycles after rst_n was released, %0d expected", cycle - released, INIT_CYCLES));
  endtask

  // STATUS after a sweep: core_ready once synchronized, and taps_defaulted
  task automatic check_status_after_sweep();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      ring_read(ADDR_STATUS, 32'h0, 32'h0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 8);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS reads %h after the initialization sweep, expected core_ready and taps_defaulted", data));
  endtask

  // Clear taps_defaulted, so that the next sweep must set it again
  task automatic clear_taps_defaulted();
    logic [31:0] data;
    ring_write(ADDR_STATUS, STATUS_TAPS);
    ring_read(ADDR_STATUS, 32'h3, STATUS_READY, data);
  endtask

  task automatic check_clean();
    logic [31:0] data;
    ring_check(ADDR_ID, ID_VALUE);
    check_status_after_sweep();
    ring_check(ADDR_CONFIG, CONFIG_RESET);
  endtask

  task automatic assert_both_resets();
    clear_of_edges();
    fork
      pulse_core_reset();
      pulse_ring_reset();
      begin repeat (2) @(posedge ring_clk); #(0.1); ring_flush(); end
      begin repeat (2) @(posedge clk); srs_abort = 1'b1; sb_armed = 1'b0; end
    join
  endtask

  realtime ring_latency;

  task automatic power_up();
    logic [31:0] data;
    int tag;

    wait (setup_done);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(8 * ring_period_ns + 1.7);
    reset_applied = 1'b1;
    clear_of_edges();
    ring_rst_n = 1'b1;

    // Ring side alone: core registers answer with an error
    ring_check(ADDR_ID, ID_VALUE);
    ring_read(ADDR_STATUS, STATUS_READY, 32'h0, data);
    ring_expect_error(RING_READ, ADDR_CONFIG, 32'h0);
    ring_expect_error(RING_WRITE, ADDR_TAP_STAGE0, 32'h1234_5678);
    ring_forward(header(RING_READ, 8'h30, 16'h0002), 32'h0);
    clear_of_edges();
    rst_n = 1'b1;

    wait_core_ready();
    check_clean();

    // Register map
    ring_request(RING_READ, ADDR_CONFIG, 32'h0, 1'b1, 1'b0, 32'hFFFF_FFFF, CONFIG_RESET, tag);
    ring_wait(tag);
    ring_latency = ring_answer_time[tag] - ring_sent_time;
    $display("INFO CONFIG read answered %0.1f ns after the request", ring_latency);
    ring_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    ring_check(ADDR_CONFIG, CONFIG_MASK);
    ring_write(ADDR_CONFIG, CONFIG_RESET);
    ring_check(ADDR_CONFIG, CONFIG_RESET);
    ring_check(ADDR_TAP_LOAD, 32'h0);
    ring_expect_error(RING_READ, 16'h0007, 32'h0);
    ring_expect_error(RING_WRITE, 16'h000D, 32'h5A5A_5A5A);
    ring_expect_error(RING_READ, 16'h8002, 32'h0);
    ring_expect_error(RING_WRITE, ADDR_ID, 32'h1234_5678);
    ring_expect_error(RING_WRITE, ADDR_SNAPSHOTS, 32'h0000_0011);
    ring_check(ADDR_ID, ID_VALUE);
    ring_check(ADDR_SNAPSHOTS, 32'h0);
    ring_check(ADDR_MALFORMED, 32'h0);
    ring_check(ADDR_COMMITS, 32'h0);
    ring_check(ADDR_DROPS, 32'h0);
    ring_foreign_traffic();
    ring_late_words = 1'b1;
    ring_queue_pressure(4);
    ring_late_words = 1'b0;
  endtask

  // Tests
  task automatic test_plain(input string name);
    run_case(name, 0);
  endtask

  task automatic test_workload();
    int period;
    run_case("workload", 0);
    period = snapshot_period();
    $display("FIGURE snapshot_cycles %0d", period);
    $display("FIGURE lanes %0d", cpe_pkg::LANES);
  endtask

  // Taps loaded before and during traffic, then taps (2, -1) on a static
  // channel whose basis turns at every commit
  task automatic test_taps();
    run_case("taps", 0);
    clear_taps_defaulted();
    pulse_core_reset();
    wait_core_ready();
    check_clean();
    run_case("history_rotation", 0);
  endtask

  // Rotations queued by six-snapshot epochs, then eight rounds of
  // eight-snapshot epochs of 64 users, which the interface takes at one
  // snapshot every 32 cycles (interface, Rate). Measured over rounds 3 to 8.
  localparam int QUEUE_SHORT_SNAPSHOTS = 64 * 6;
  localparam int QUEUE_ROUND_SNAPSHOTS = 64 * 8;
  localparam int QUEUE_ROUNDS          = 8;
  localparam real QUEUE_LIMIT_CYCLES   = 32.0;

  task automatic test_rotation_queue();
    int  round1;
    int  last;
    real figure;
    run_case("rotation_queue", 0);
    last = QUEUE_SHORT_SNAPSHOTS + QUEUE_ROUNDS * QUEUE_ROUND_SNAPSHOTS;
    if (case_snapshots != last) begin
      fail($sformatf("case rotation_queue holds %0d snapshots, %0d expected", case_snapshots, last));
      return;
    end
    round1 = QUEUE_SHORT_SNAPSHOTS + 1;
    void'(start_period("six-snapshot epochs", 1, round1));
    void'(start_period("round 1", round1, round1 + QUEUE_ROUND_SNAPSHOTS));
    void'(start_period("round 2", round1 + QUEUE_ROUND_SNAPSHOTS, round1 + 2 * QUEUE_ROUND_SNAPSHOTS));
    figure = start_period("rounds 3-8", round1 + 2 * QUEUE_ROUND_SNAPSHOTS, last);
    $display("FIGURE rotation_queue_cycles %0.2f", figure);
    if (figure > QUEUE_LIMIT_CYCLES)
      fail($sformatf("rounds 3-8 ran at %0.3f cycles a snapshot, at most %0.2f expected", figure, QUEUE_LIMIT_CYCLES));
  endtask

  // Eight-snapshot epochs of 64 users with every group saturated, after
  // training epochs and a CONFIG write that lets every update commit.
  // Measured over rounds 2 to 5.
  localparam int SATURATED_USERS              = 64;
  localparam int SATURATED_TRAINING_SNAPSHOTS = 4 * SATURATED_USERS * 8;
  localparam int SATURATED_ROUND_SNAPSHOTS    = SATURATED_USERS * 8;
  localparam int SATURATED_ROUNDS             = 5;
  localparam int SATURATED_EPOCHS             = SATURATED_ROUNDS * SATURATED_USERS;
  localparam real SATURATED_LIMIT_CYCLES      = 32.0;

  // Rotations queue up behind each other here, so the counters are read
  // 470 + 310 n cycles after the last prediction, the interface's bound for n
  // uncounted epochs, with n for a full spill queue and both MGS contexts
  localparam int SATURATED_SETTLE_CYCLES = 470 + 310 * (cpe_pkg::SPILL_ENTRIES + 2);

  task automatic test_rotation_saturated();
    int          first [1:SATURATED_ROUNDS];
    int          last;
    logic [31:0] trained_commits;
    logic [31:0] trained_drops;
    logic [31:0] commits;
    logic [31:0] drops;
    real         figure;

    start_case("rotation_saturated", 0);
    last = SATURATED_TRAINING_SNAPSHOTS + SATURATED_ROUNDS * SATURATED_ROUND_SNAPSHOTS;
    if (case_snapshots != last || ring_total != 1) begin
      fail($sformatf("case rotation_saturated holds %0d snapshots and %0d ring operations, %0d and 1 expected",
                     case_snapshots, ring_total, last));
      return;
    end

    // The CONFIG write must land before the first saturated epoch opens,
    // because an epoch takes FLOOR when it opens. The stream therefore waits
    // after training, and the counters are read once training has settled.
    counter_settle_cycles = SATURATED_SETTLE_CYCLES;
    srs_hold_beat = 16 * SATURATED_TRAINING_SNAPSHOTS;
    fork
      drive_srs(1'b0);
      begin
        wait (srs_sent >= srs_hold_beat || srs_abort);
        while (sb_next <= 8 * SATURATED_TRAINING_SNAPSHOTS && sb_armed)
          @(posedge clk);
        repeat (counter_settle_cycles) @(posedge clk);
        ring_read(ADDR_COMMITS, 32'h0, 32'h0, trained_commits);
        ring_read(ADDR_DROPS, 32'h0, 32'h0, trained_drops);
        ring_ops_during();
        srs_hold_release = 1'b1;
      end
    join
    finish_case(1'b1);

    // Every saturated epoch commits
    ring_read(ADDR_COMMITS, 32'h0, 32'h0, commits);
    ring_read(ADDR_DROPS, 32'h0, 32'h0, drops);
    $display("INFO training: %0d commits, %0d drops; saturated rounds: %0d commits, %0d drops",
             trained_commits, trained_drops, commits - trained_commits, drops - trained_drops);
    if (commits - trained_commits != 32'(SATURATED_EPOCHS) || drops != trained_drops)
      fail($sformatf("%0d of %0d saturated epochs committed and %0d dropped",
                     commits - trained_commits, SATURATED_EPOCHS, drops - trained_drops));

    for (int round = 1; round <= SATURATED_ROUNDS; round++)
      first[round] = SATURATED_TRAINING_SNAPSHOTS + (round - 1) * SATURATED_ROUND_SNAPSHOTS + 1;
    void'(start_period("training", 1, SATURATED_TRAINING_SNAPSHOTS));
    for (int round = 1; round <= SATURATED_ROUNDS; round++)
      void'(start_period($sformatf("round %0d", round), first[round],
                         (round < SATURATED_ROUNDS) ? first[round + 1] : last));
    figure = start_period("rounds 2-5", first[2], last);
    $display("FIGURE rotation_saturated_cycles %0.2f", figure);
    if (figure > SATURATED_LIMIT_CYCLES)
      fail($sformatf("rounds 2-5 ran at %0.3f cycles a snapshot, at most %0.2f expected", figure, SATURATED_LIMIT_CYCLES));
  endtask

  task automatic test_two_users();
    run_case("two_users", 0);
    $display("FIGURE two_user_cycles %0d", snapshot_period());
  endtask

  task automatic test_stalls();
    ready_mode = READY_RANDOM;
    srs_random_gaps = 1'b1;
    ring_random_ready = 1'b1;
    ring_late_words = 1'b1;
    run_case("stalls", 0);
  endtask

  // Long stalls near epoch ends, then the same against one user's back-to-back epochs
  task automatic test_long_stalls();
    ready_mode = READY_LONG;
    stall_at_epoch_end = 1'b1;
    run_case("stalls", 0);
    clear_taps_defaulted();
    assert_both_resets();
    wait_core_ready();
    check_clean();
    run_case("one_user", 0);
  endtask

  // The norm floor: rank-deficient users, unequal slices, a raised floor from CONFIG, then arithmetic corners
  task automatic test_rank1_unequal();
    run_case("rank1", 0);
    clear_taps_defaulted();
    assert_both_resets();
    wait_core_ready();
    check_clean();
    run_case("unequal", 0);
    clear_taps_defaulted();
    pulse_core_reset();
    wait_core_ready();
    check_clean();
    run_case("config", 0);
    clear_taps_defaulted();
    pulse_core_reset();
    wait_core_ready();
    check_clean();
    run_case("corners", 0);
    clear_taps_defaulted();
    pulse_core_reset();
    wait_core_ready();
    check_clean();
    run_case("exponents", 0);
  endtask

  // Ring checks while the core is in reset or sweeping
  task automatic core_reset_window(input realtime window_end);
    logic [31:0] data;

    ring_forward(header(RING_READ, 8'h30, 16'h0101), 32'h0);
    if ($realtime + 4 * ring_latency < window_end) begin
      ring_expect_error(RING_READ, ADDR_CONFIG, 32'h0);
      ring_read(ADDR_STATUS, STATUS_READY, 32'h0, data);
      ring_expect_error(RING_WRITE, ADDR_TAP_STAGE0 + 16'h1, 32'h0000_2000);
      ring_expect_error(RING_READ, ADDR_SNAPSHOTS, 32'h0);
    end else begin
      fail("the ring answers too slowly to reach the core registers while the core initializes");
    end
    ring_forward(header(RING_WRITE, 8'h12, 16'h0003), 32'hCAFE_0001);
    ring_forward(header(RING_OK, NODE, ADDR_CONFIG), 32'h0000_0808);
    ring_check(ADDR_ID, ID_VALUE);
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Core reset 100 ps after a clk edge at which a prediction beat is valid,
  // waiting with pred_ready low or leaving with it high, while an SRS beat
  // inside a snapshot is offered and ready. Both ports must close with the
  // assertion, so that no beat transfers at the next edge. rst_n stays low.
  task automatic core_reset_at_handshake(input bit ready);
    realtime edge_time;
    int srs_seen;
    int pred_seen;
    int held;
    bit found;

    ready_mode = READY_HELD;
    held = 0;
    found = 1'b0;
    wait (srs_busy);
    for (int i = 0; i < 4000 && !found && srs_busy; i++) begin
      @(negedge clk);
      pred_ready = ready || pred_valid !== 1'b1 || held >= 4;
      held = pred_ready ? 0 : held + 1;
      @(posedge clk);
      edge_time = $realtime;
      #(0.1);
      found = pred_valid === 1'b1 && pred_ready === ready && srs_valid === 1'b1 && srs_ready === 1'b1
              && srs_sent % 16 inside {[1:14]} && srs_mem[srs_sent + 1][143:139] == 0
              && !near_edge($realtime, ring_phase_ns, ring_period_ns);
    end
    if (!found)
      fail($sformatf("no clk edge with a prediction beat valid (pred_ready %b) and an SRS beat inside a snapshot ready",
                     ready));

    srs_seen = srs_accepts;
    pred_seen = pred_transfers;
    rst_n = 1'b0;
    #(0.05);
    if (found && (srs_ready !== 1'b0 || pred_valid !== 1'b0))
      fail($sformatf("50 ps after rst_n fell (pred_ready %b): srs_ready %b pred_valid %b, expected both 0",
                     ready, srs_ready, pred_valid));
    wait_until(edge_time + clk_low + clk_high - 0.02);
    if (found && srs_valid !== 1'b1)
      fail("no SRS beat offered at the first clk edge after rst_n fell");
    if (found && (srs_ready !== 1'b0 || pred_valid !== 1'b0))
      fail($sformatf("20 ps before the first clk edge with rst_n low (pred_ready %b): srs_ready %b pred_valid %b, expected both 0",
                     ready, srs_ready, pred_valid));
    @(posedge clk);
    #(0.1);
    if (srs_accepts != srs_seen)
      fail("an SRS beat transferred at the first clk edge with rst_n low");
    if (pred_transfers != pred_seen)
      fail("a prediction beat transferred at the first clk edge with rst_n low");
    $display("INFO core reset at %0.3f ns, 100 ps after a clk edge, with a prediction beat valid and pred_ready %b, after %0d SRS beats",
             core_reset_start, ready, srs_sent);
  endtask

  // Assert the core reset in traffic, then arm the next case before release
  task automatic core_reset_into(input string next_case);
    clear_of_edges();
    rst_n = 1'b0;
    arm_after_reset(next_case);
  endtask

  task automatic arm_after_reset(input string next_case);
    srs_abort = 1'b1;
    repeat (2) @(posedge clk);
    wait (!srs_busy);
    $display("INFO %0d of %0d prediction beats of case %s checked before the core reset at %0.1f ns",
             sb_next - 1, sb_last_line, case_name, core_reset_start);
    start_case(next_case, 0);
    if (ring_total != 0)
      fail($sformatf("case %s needs ring operations and cannot follow a reset directly", next_case));
    wait_until(core_reset_start + core_reset_length);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    string case_a;
    string case_b;
    string case_c;
    logic [5:0] tap_user;
    logic [31:0] taps [0:3];
    logic [31:0] data;
    int sent_ops;
    int hit_op;
    bit reset_seen;

    case_a = "stalls";
    case_b = "short_epochs";
    case_c = "one_user";
    void'($value$plusargs("case_a=%s", case_a));
    void'($value$plusargs("case_b=%s", case_b));
    void'($value$plusargs("case_c=%s", case_c));
    load_case(case_b);
    tap_user = first_user();
    ready_mode = READY_RANDOM;

    // a[1] = 2, a[2] = -1 for a user of the next case
    taps[0] = 32'h0000_4000;
    taps[1] = 32'h0000_E000;
    taps[2] = 32'h0000_0000;
    taps[3] = 32'h0000_0000;
    sent_ops = 0;
    rng_test = step(rng_test);
    hit_op = pick(rng_test, 1, 5);
    reset_seen = 1'b0;

    // Reset with a prediction beat leaving
    clear_taps_defaulted();
    start_case(short_case, 8);
    fork
      drive_srs(1'b0);
      begin
        core_reset_at_handshake(1'b1);
        srs_abort = 1'b1;
        sb_armed = 1'b0;
        wait_until(core_reset_start + core_reset_length);
        clear_of_edges();
        rst_n = 1'b1;
      end
    join
    ready_mode = READY_RANDOM;
    wait_core_ready();
    check_status_after_sweep();

    // Reset in traffic and in a tap load, then the next case from the first cycle
    clear_taps_defaulted();
    start_case(case_a, 0);
    fork
      drive_srs(1'b0);
      begin
        wait (srs_sent >= srs_limit / 3);
        fork
          begin
            for (int i = 0; i < 5 && !reset_seen; i++) begin
              int tag;
              if (i < 4)
                ring_request(RING_WRITE, ADDR_TAP_STAGE0 + 16'(i), taps[i], 1'b1, 1'b1, 32'h0, 32'h0, tag);
              else
                ring_request(RING_WRITE, ADDR_TAP_LOAD, {26'b0, tap_user}, 1'b1, 1'b1, 32'h0, 32'h0, tag);
              sent_ops++;
              ring_wait(tag);
            end
            core_reset_window(core_reset_start + core_reset_length + INIT_CYCLES * period_ns);
          end
          begin
            wait (sent_ops >= hit_op);
            rng_test = step(rng_test);
            #(pick(rng_test, 0, 999) * ring_latency / 1000.0 + 0.123);
            $display("INFO core reset during tap write %0d of 5, after %0d SRS beats", hit_op, srs_sent);
            reset_seen = 1'b1;
            core_reset_into(case_b);
            drive_srs(1'b1);
          end
        join
      end
    join
    check_status_after_sweep();
    finish_case(1'b1);

    // Reset in traffic with a prediction beat waiting, then a ring access and
    // an SRS beat in the first cycle after it
    clear_taps_defaulted();
    pulse_core_reset();
    wait_core_ready();
    check_status_after_sweep();
    clear_taps_defaulted();
    start_case(case_a, 0);
    fork
      drive_srs(1'b0);
      begin
        wait (srs_sent >= 16 * 24);
        rng_test = step(rng_test);
        #(pick(rng_test, 0, 99) * period_ns / 10.0 + 0.211);
        core_reset_at_handshake(1'b0);
        ready_mode = READY_RANDOM;
        arm_after_reset(case_c);
        fork
          drive_srs(1'b1);
          begin
            ring_expect_error(RING_READ, ADDR_CONFIG, 32'h0);
            ring_read(ADDR_STATUS, STATUS_READY, 32'h0, data);
          end
        join
      end
    join
    check_status_after_sweep();
    finish_case(1'b1);
  endtask

  // Ring reset with a CONFIG read in flight, then an access in the first ring cycle
  task automatic ring_reset_in_access();
    int tag;
    realtime released;

    ring_request(RING_READ, ADDR_CONFIG, 32'h0, 1'b1, 1'b0, 32'hFFFF_FFFF, CONFIG_RESET, tag);
    rng_test = step(rng_test);
    #(pick(rng_test, 0, 999) * ring_latency / 1000.0 + 0.071);
    fork
      pulse_ring_reset();
      begin repeat (2) @(posedge ring_clk); #(0.1); ring_flush(); end
    join
    released = $realtime;
    if (ring_status[tag] == 1)
      $display("INFO ring reset released at %0.1f ns, CONFIG read answered before it", released);
    else
      $display("INFO ring reset released at %0.1f ns, CONFIG read lost", released);
    ring_check(ADDR_ID, ID_VALUE);
  endtask

  task automatic test_ring_reset();
    logic [31:0] kept [0:4];
    logic [31:0] data;
    int mark;

    ready_mode = READY_RANDOM;
    ring_late_words = 1'b1;
    start_case("taps", 0);
    ring_ops_before();
    fork
      drive_srs(1'b0);
      begin
        ring_ops_during();
        if (srs_sent + 16 * 8 > srs_limit)
          fail("case taps leaves no traffic after its ring operations for a ring reset");
        mark = srs_sent + 16 * 2;
        wait (srs_sent >= mark || !srs_busy);
        clear_taps_defaulted();
        for (int i = 0; i < 4; i++)
          ring_read(ADDR_TAP_STAGE0 + 16'(i), 32'h0, 32'h0, kept[i]);
        ring_read(ADDR_CONFIG, 32'h0, 32'h0, kept[4]);
        ring_reset_in_access();
        if (!srs_busy)
          fail("SRS traffic ended before the ring reset");
        for (int i = 0; i < 4; i++)
          ring_check(ADDR_TAP_STAGE0 + 16'(i), kept[i]);
        ring_check(ADDR_CONFIG, kept[4]);
        ring_read(ADDR_STATUS, 32'h3, STATUS_READY, data);
        ring_foreign_traffic();
      end
    join
    finish_case(1'b1);

    // CONFIG written before an idle ring reset survives it
    ring_write(ADDR_CONFIG, CONFIG_TEST);
    pulse_ring_reset();
    ring_check(ADDR_CONFIG, CONFIG_TEST);
    ring_read(ADDR_STATUS, 32'h3, STATUS_READY, data);
    ring_write(ADDR_CONFIG, CONFIG_RESET);

    ring_reset_around_sweep();
  endtask

  // A core reset, then a ring reset alone at offsets from the expected end of
  // the sweep. The sweep has loaded the default taps, so taps_defaulted must
  // read 1 wherever the ring reset falls, also when it hides the end of the
  // sweep from the ring node.
  task automatic ring_reset_around_sweep();
    int offsets [8] = '{-56, -36, -20, -8, 4, 16, 40, 80};
    int placed [3] = '{0, 0, 0};
    realtime ring_start;
    realtime ring_end;
    int sweep;

    sweep = sweep_cycles;
    foreach (offsets[i]) begin
      clear_taps_defaulted();
      pulse_core_reset();
      fork
        wait_core_ready();
        begin
          #((sweep + offsets[i]) * period_ns);
          clear_of_edges();
          ring_start = $realtime;
          pulse_ring_reset();
          ring_end = $realtime;
        end
      join
      if (ring_end < ready_time)
        placed[0]++;
      else if (ring_start < ready_time)
        placed[1]++;
      else
        placed[2]++;
      $display("INFO ring reset from %0.1f to %0.1f ns, srs_ready rose at %0.1f ns", ring_start, ring_end, ready_time);
      check_status_after_sweep();
    end
    if (placed[0] == 0 || placed[1] == 0 || placed[2] == 0)
      fail($sformatf("ring resets around the sweep's end: %0d before, %0d across, %0d after the rise of srs_ready; each needs one",
                     placed[0], placed[1], placed[2]));
  endtask

  // Both resets at a clock offset from the last request word
  task automatic reset_in_access(input bit write, input int offset);
    int tag;

    clear_taps_defaulted();
    if (!write)
      ring_write(ADDR_CONFIG, CONFIG_TEST);
    ring_request(write ? RING_WRITE : RING_READ, ADDR_CONFIG, CONFIG_TEST, 1'b1, 1'b1,
                 32'hFFFF_FFFF, CONFIG_TEST, tag);
    #((offset + 0.37) * period_ns);
    assert_both_resets();
    wait_core_ready();
    check_clean();
    run_case(short_case, short_snapshots);
  endtask

  int      answered_ok = 0;
  int      answered_error = 0;
  realtime answer_delay = 0.0;

  // The core reset alone, asserted a set time after the header of a CONFIG
  // access was taken. The access must answer with an error unless its response
  // header was presented on ring_out before the assertion, in which case the
  // response stands. With hold set, ring_out_ready stays low until a ring cycle
  // after both, so that the header waits through the assertion.
  task automatic core_reset_in_answer(input bit write, input realtime delay, input bit hold, output bit answering);
    int tag;
    int accepts;
    realtime taken;
    realtime presented;
    logic [31:0] presented_word;
    string access;

    access = write ? "write" : "read";
    clear_taps_defaulted();
    if (!write)
      ring_write(ADDR_CONFIG, CONFIG_TEST);
    if (ring_out_valid !== 1'b0)
      fail("ring_out is not idle before a core reset in an access");
    ring_out_hold = hold;
    accepts = ring_in_accepts;
    fork
      ring_request(write ? RING_WRITE : RING_READ, ADDR_CONFIG, CONFIG_TEST, 1'b1, 1'b1,
                   32'hFFFF_FFFF, CONFIG_TEST, tag);
      begin
        wait (ring_in_accepts != accepts);
        taken = $realtime;
        wait_until(taken + delay);
        pulse_core_reset();
      end
      begin
        wait (ring_in_accepts != accepts);
        wait (ring_out_valid === 1'b1);
        presented = $realtime;
        presented_word = ring_out_data;
        wait (core_reset_start > taken);
        #(ring_period_ns);
        ring_out_hold = 1'b0;
      end
    join
    ring_wait(tag);

    answer_delay = presented - taken;
    answering = core_reset_start < presented;
    if (answering && ring_answer_type[tag] != RING_ERROR)
      fail($sformatf("CONFIG %s answered OK, although the core reset was asserted at %0.3f ns, %0.3f ns before its response header %h was presented",
                     access, core_reset_start, presented - core_reset_start, presented_word));
    if (!answering && ring_answer_type[tag] != RING_OK)
      fail($sformatf("CONFIG %s answered with an error, although its response header %h was presented at %0.3f ns, %0.3f ns before the core reset",
                     access, presented_word, presented, core_reset_start - presented));
    if (ring_answer_type[tag] == RING_OK)
      answered_ok++;
    else
      answered_error++;

    wait_core_ready();
    check_clean();
    run_case(short_case, short_snapshots);
  endtask

  // Assertions every half ring cycle, 1.25 ns from the nearest ring edge, from
  // the header being taken to three past the presentation of the response
  // header, then four around the presentation with ring_out_ready low
  task automatic core_reset_sweep(input bit write);
    realtime around [4] = '{-3.75, -1.25, 1.25, 6.25};
    int early_count;
    int late_count;
    int held_early;
    int held_late;
    bit answering;
    realtime last_delay;
    realtime presentation;
    string access;

    early_count = 0;
    late_count = 0;
    for (int k = 0; k < 40; k++) begin
      last_delay = 1.25 + 2.5 * k;
      core_reset_in_answer(write, last_delay, 1'b0, answering);
      if (answering)
        early_count++;
      else
        late_count++;
      if (last_delay > answer_delay + 5.0)
        break;
    end

    held_early = 0;
    held_late = 0;
    presentation = answer_delay;
    foreach (around[i]) begin
      core_reset_in_answer(write, presentation + around[i], 1'b1, answering);
      if (answering)
        held_early++;
      else
        held_late++;
    end

    access = write ? "write" : "read";
    $display("INFO CONFIG %s with the core reset alone from 1.25 to %0.2f ns after the header: %0d before the response header was presented, %0d after; with ring_out_ready low %0d before, %0d after",
             access, last_delay, early_count, late_count, held_early, held_late);
    if (early_count == 0 || late_count == 0 || held_early == 0 || held_late == 0)
      fail("the core resets in an access fell on one side of the response header only");
  endtask

  // Both resets together, rst_n released first and ring_rst_n 300 cycles later,
  // so that the sweep ends while the ring node is still in reset
  task automatic both_resets_ring_last();
    clear_taps_defaulted();
    clear_of_edges();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(core_reset_length);
    clear_of_edges();
    rst_n = 1'b1;
    fork
      wait_core_ready();
      begin
        #(300 * period_ns);
        clear_of_edges();
        ring_rst_n = 1'b1;
      end
    join
    check_clean();
  endtask

  function automatic int cycles_of(input realtime span);
    return int'(span / period_ns) + 1;
  endfunction

  task automatic test_both_resets();
    int tag;
    int write_cycles;
    int read_cycles;
    int mark;

    both_resets_ring_last();

    // From a busy state with a CONFIG write on the ring
    ready_mode = READY_RANDOM;
    ring_random_ready = 1'b1;
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        assert_both_resets();
        wait_core_ready();
        check_clean();
      end
      clear_taps_defaulted();
      start_case("stalls", 0);
      fork
        drive_srs(1'b0);
        begin
          rng_test = step(rng_test);
          mark = pick(rng_test, srs_limit / 4, (3 * srs_limit) / 4);
          wait (srs_sent >= mark);
          ring_request(RING_WRITE, ADDR_CONFIG, CONFIG_TEST, 1'b1, 1'b1, 32'h0, 32'h0, tag);
          rng_test = step(rng_test);
          #(pick(rng_test, 0, 999) * ring_latency / 1000.0 + 0.05);
          $display("INFO both resets at %0.1f ns after %0d SRS beats", $realtime, srs_sent);
          assert_both_resets();
        end
      join
      wait_core_ready();
      check_clean();
      run_case(short_case, short_snapshots);
    end
    ring_random_ready = 1'b0;

    // Every core cycle of one access
    ring_request(RING_WRITE, ADDR_CONFIG, CONFIG_RESET, 1'b1, 1'b0, 32'h0, 32'h0, tag);
    ring_wait(tag);
    write_cycles = cycles_of(ring_answer_time[tag] - ring_sent_time);
    ring_request(RING_READ, ADDR_CONFIG, 32'h0, 1'b1, 1'b0, 32'hFFFF_FFFF, CONFIG_RESET, tag);
    ring_wait(tag);
    read_cycles = cycles_of(ring_answer_time[tag] - ring_sent_time);
    $display("INFO CONFIG write answered within %0d cycles, read within %0d", write_cycles, read_cycles);

    for (int offset = 0; offset <= write_cycles + 1; offset += offset_step)
      reset_in_access(1'b1, offset);
    for (int offset = 0; offset <= read_cycles + 1; offset += offset_step)
      reset_in_access(1'b0, offset);
    core_reset_sweep(1'b1);
    core_reset_sweep(1'b0);
    $display("INFO CONFIG accesses hit by the core reset alone: %0d answered OK, %0d with an error",
             answered_ok, answered_error);
  endtask

  // Four-state start: controls must be known once both resets have acted
  task automatic test_xprop();
    run_case(short_case, short_snapshots);
  endtask

  // Run selection
  initial begin : main
    wait (setup_done);
    power_up();
    case (test_name)
      "workload":      test_workload();
      "stalls":        test_stalls();
      "long_stalls":   test_long_stalls();
      "malformed":     test_plain("malformed");
      "taps":          test_taps();
      "history_rotation": test_plain("history_rotation");
      "one_user":      test_plain("one_user");
      "short_epochs":  test_plain("short_epochs");
      "rank1_unequal": test_rank1_unequal();
      "two_users":     test_two_users();
      "rotation_queue": test_rotation_queue();
      "rotation_saturated": test_rotation_saturated();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "both_resets":   test_both_resets();
      "xprop":         test_xprop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    stop_run();
  end

endmodule
