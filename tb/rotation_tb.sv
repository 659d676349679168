// Cycles a commit of the AR unit's history rotation, with and without AR jobs
module cpe_rotation_tb;
  import cpe_pkg::*;

  localparam int FRAME = 32;
  localparam int CONFIGS = 6;

  // Commits of eight groups, start to start, without and with saturation
  localparam int CHECKED = 2;
  localparam int CHECKED_SATURATED = 5;
  localparam int COMMIT_LIMIT = 256;

  // Rotations a run waits for. A run without a lead-in measures all of
  // them, a run with one measures those after it.
  int rotations_per_run = 12;
  int rotations_after_lead = 3;
  logic verbose = 1'b0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.37 clk = ~clk;

  logic             init_start = 1'b0;
  logic             init_done;
  logic             c_valid = 1'b0;
  logic [1:0]       c_col = '0;
  logic [31:0]      c_data = '0;
  logic [31:0]      c_excess = '0;
  logic [5:0]       c_user = '0;
  logic [2:0]       c_group = '0;
  logic             p_valid;
  logic [3:0][31:0] p_data;
  logic             tap_load_ready;
  logic             mgs_valid = 1'b0;
  logic             mgs_root = 1'b0;
  logic             mgs_ctx = 1'b0;
  logic [1:0]       mgs_col = '0;
  logic [31:0]      mgs_data = '0;
  logic [7:0]       mgs_exp = '0;
  logic [1:0]              rotate_request = '0;
  logic [1:0][5:0]         rotate_user = '0;
  logic [1:0][4:0]         rotate_mu = '0;
  logic [1:0][GROUPS-1:0]  rotate_groups = '0;
  logic [1:0][GROUPS-1:0]  rotate_mask = '0;
  logic [1:0]              rotation_hold;
  logic [3:0]              rotation_busy;
  logic [3:0][5:0]         rotation_user;

  cpe_ar_unit dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .init_start     (init_start),
    .init_done      (init_done),
    .c_valid        (c_valid),
    .c_col          (c_col),
    .c_data         (c_data),
    .c_excess       (c_excess),
    .c_user         (c_user),
    .c_group        (c_group),
    .p_valid        (p_valid),
    .p_data         (p_data),
    .tap_load_valid (1'b0),
    .tap_load_user  (6'd0),
    .tap_load_taps  ('0),
    .tap_load_ready (tap_load_ready),
    .mgs_valid      (mgs_valid),
    .mgs_root       (mgs_root),
    .mgs_ctx        (mgs_ctx),
    .mgs_col        (mgs_col),
    .mgs_data       (mgs_data),
    .mgs_exp        (mgs_exp),
    .rotate_request (rotate_request),
    .rotate_user    (rotate_user),
    .rotate_mu      (rotate_mu),
    .rotate_groups  (rotate_groups),
    .rotate_mask    (rotate_mask),
    .rotation_hold  (rotation_hold),
    .rotation_busy  (rotation_busy),
    .rotation_user  (rotation_user)
  );

  // Cycle count
  // Inputs change on falling edges. A value is labelled with the cycle in
  // which it is stable, which is the count as the next rising edge samples it.
  int unsigned cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Run settings
  logic        traffic = 1'b0;
  int unsigned frame_origin = 0;
  logic [GROUPS-1:0] run_groups;
  logic        run_saturated;
  logic [GROUPS-1:0] lead_groups;
  logic        lead_saturated;
  int          run_config;
  int          run_lead;
  int          run_p;
  int          run_rotations;
  logic        measuring = 1'b0;

  // Six, seven and eight groups, then the same with every group saturated
  logic [GROUPS-1:0] config_groups [CONFIGS];
  logic              config_saturated [CONFIGS];
  int                config_size [CONFIGS];

  // AR jobs
  // One snapshot a frame, for users and groups that no rotation touches
  int unsigned job_count = 0;

  always @(negedge clk) begin
    int unsigned position;
    c_valid = 1'b0;
    if (traffic && !rst && cycle >= frame_origin) begin
      position = (cycle - frame_origin) % FRAME;
      if (position < 4) begin
        c_valid = 1'b1;
        c_col = 2'(position);
        c_data = $urandom;
        c_excess = run_saturated ? ($urandom & 32'h0003_0003) : 32'd0;
        if (position == 0) begin
          c_user = 6'(32 + job_count % 32);
          c_group = 3'(job_count % GROUPS);
          job_count++;
        end
      end
    end
  end

  // MGS context
  // The coefficients of one update in the order the reduction sends them, the
  // request with the floor test of column 3, and r1 of column 3 five cycles
  // after it.
  int unsigned requests_sent = 0;

  task automatic send_coefficient(input logic ctx, input logic root, input logic [1:0] column,
                                  input logic [31:0] data, input logic [7:0] exponent);
    @(negedge clk);
    mgs_valid = 1'b1;
    mgs_ctx = ctx;
    mgs_root = root;
    mgs_col = column;
    mgs_data = data;
    mgs_exp = exponent;
  endtask

  // G of 50 keeps the scale shift G - e non-negative for any column exponent
  // that the steps can reach with ER of 30 (49 at most)
  task automatic send_update(input logic ctx, input logic [GROUPS-1:0] groups, input logic saturated);
    logic [31:0] root_word;
    root_word = {17'd0, 15'h2000 | 15'($urandom % 15'h2000)};

    send_coefficient(ctx, 1'b1, 2'd0, root_word, 8'd50);
    for (int column = 1; column <= 3; column++) begin
      send_coefficient(ctx, 1'b0, 2'(column), $urandom, 8'd30);
    end
    send_coefficient(ctx, 1'b1, 2'd1, root_word, 8'd50);
    for (int column = 2; column <= 3; column++) begin
      send_coefficient(ctx, 1'b0, 2'(column), $urandom, 8'd30);
    end
    send_coefficient(ctx, 1'b1, 2'd2, root_word, 8'd50);
    send_coefficient(ctx, 1'b0, 2'd3, $urandom, 8'd30);

    @(negedge clk);
    mgs_valid = 1'b0;
    rotate_request[ctx] = 1'b1;
    rotate_user[ctx] = 6'(1 + requests_sent % 16);
    rotate_mu[ctx] = 5'(8 + requests_sent % 4);
    rotate_groups[ctx] = groups;
    rotate_mask[ctx] = saturated ? groups : '0;
    requests_sent++;

    @(negedge clk);
    rotate_request[ctx] = 1'b0;
    repeat (3) @(negedge clk);
    send_coefficient(ctx, 1'b1, 2'd3, root_word, 8'd50);
    @(negedge clk);
    mgs_valid = 1'b0;
  endtask

  // Measurement
  // A commit starts in the cycle after the unit takes its request. Behind it
  // the next request is already waiting, so its cycles run to the start of
  // the next commit, less the cycle in which that one is taken. A commit
  // with nothing behind it runs to the write of its last slot. Its phase is
  // the cycle of its start within the frame, counted from the cycle that
  // carries column 0 of a job. The start is the unit's own begin_rotation,
  // because back-to-back commits keep the banks' busy entries high throughout.
  int unsigned rotation_start;
  logic        rotation_seen = 1'b0;
  logic        busy_before = 1'b0;
  int          rotations_done = 0;
  int          short_runs = 0;

  int          quiet_worst [CONFIGS];
  int          quiet_best [CONFIGS];
  int          worst [CONFIGS];
  int          worst_phase [CONFIGS];
  int          queued_worst [CONFIGS];
  longint      total [CONFIGS];
  int          count [CONFIGS];
  int          measured [CONFIGS];
  logic        reached [CONFIGS][FRAME];

  always @(posedge clk) begin
    int duration;
    int phase;
    logic lead;
    logic queued;
    logic ended;
    string note;
    busy_before <= |rotation_busy[3:2];
    ended = 1'b0;
    queued = 1'b0;
    if (!measuring || rst) begin
      rotation_seen <= 1'b0;
    end else if (dut.u_rotation.begin_rotation) begin
      if (rotation_seen) begin
        ended = 1'b1;
        queued = 1'b1;
        duration = int'(cycle - rotation_start);
      end
      rotation_start <= cycle + 1;
      rotation_seen <= 1'b1;
    end else if (!(|rotation_busy[3:2]) && busy_before && rotation_seen) begin
      ended = 1'b1;
      duration = int'(cycle - rotation_start);
      rotation_seen <= 1'b0;
    end
    if (ended) begin
      phase = int'((rotation_start - frame_origin) % FRAME);
      lead = (run_lead >= 0) && (rotations_done == 0);
      rotations_done <= rotations_done + 1;
      if (verbose) begin
        note = "";
        if (lead) note = " (lead-in)";
        if (!queued) note = {note, " (last, to its last write)"};
        $display("ROTATION config %0d lead %0d p %0d index %0d phase %0d cycles %0d%s",
                 run_config, run_lead, run_p, rotations_done, traffic ? phase : -1, duration, note);
      end
      if (!traffic) begin
        if (queued) begin
          quiet_worst[run_config] <= (duration > quiet_worst[run_config]) ? duration : quiet_worst[run_config];
          quiet_best[run_config] <= (duration < quiet_best[run_config]) ? duration : quiet_best[run_config];
        end
      end else if (!lead && queued) begin
        measured[run_config] <= measured[run_config] + 1;
        if (duration > worst[run_config]) begin
          worst[run_config] <= duration;
          worst_phase[run_config] <= phase;
        end
        if (rotations_done > 0) begin
          reached[run_config][phase] <= 1'b1;
          if (duration > queued_worst[run_config]) queued_worst[run_config] <= duration;
        end
        if (run_lead < 0 && rotations_done > 0) begin
          total[run_config] <= total[run_config] + longint'(duration);
          count[run_config] <= count[run_config] + 1;
        end
      end
    end
  end

  // One run
  // Reset, sweep, then AR jobs from frame_origin and two contexts that request
  // in turn. The first request, of the lead-in epoch if there is one, comes p
  // cycles before a job's column 0.
  task automatic run(input int config_index, input int lead_index, input logic with_traffic, input int p);
    int unsigned first_request;
    int unsigned deadline;
    logic ctx;

    @(negedge clk);
    measuring = 1'b0;
    traffic = 1'b0;
    rst = 1'b1;
    mgs_valid = 1'b0;
    rotate_request = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    while (!init_done) @(negedge clk);

    run_config = config_index;
    run_lead = lead_index;
    run_p = p;
    run_groups = config_groups[config_index];
    run_saturated = config_saturated[config_index];
    lead_groups = (lead_index >= 0) ? config_groups[lead_index] : run_groups;
    lead_saturated = (lead_index >= 0) ? config_saturated[lead_index] : run_saturated;
    run_rotations = (lead_index >= 0) ? rotations_after_lead + 1 : rotations_per_run;
    rotations_done = 0;
    requests_sent = 0;
    frame_origin = cycle + 8;
    first_request = frame_origin + 2 * FRAME - 32'(p);
    traffic = with_traffic;
    measuring = 1'b1;
    deadline = cycle + 32'(run_rotations * 600 + 1000);

    // send_update presents its request in the tenth cycle after it is called
    while (cycle + 10 < first_request) @(negedge clk);

    // Each context requests again as soon as the unit lets it go
    send_update(1'b0, lead_groups, lead_saturated);
    send_update(1'b1, run_groups, run_saturated);
    ctx = 1'b0;
    while (rotations_done < run_rotations && cycle < deadline) begin
      if (!rotation_hold[ctx] && requests_sent < run_rotations + 2) begin
        send_update(ctx, run_groups, run_saturated);
        ctx = ~ctx;
      end else begin
        @(negedge clk);
      end
    end

    if (rotations_done < run_rotations) begin
      $display("ERROR: %0d of %0d rotations ended in run (config %0d, lead %0d, traffic %0d, p %0d)",
               rotations_done, run_rotations, config_index, lead_index, with_traffic, p);
      short_runs++;
    end
    measuring = 1'b0;
    traffic = 1'b0;
  endtask

  // Sweep and report
  function automatic string column(input int width, input string text);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {" ", padded};
    return padded;
  endfunction

  int                phases;
  int                spacing;
  int                limited [2] = '{CHECKED, CHECKED_SATURATED};
  logic              pass;

  initial begin
    void'($value$plusargs("rotations=%d", rotations_per_run));
    verbose = $test$plusargs("verbose");

    for (int index = 0; index < CONFIGS; index++) begin
      config_size[index] = 6 + index % 3;
      config_groups[index] = GROUPS'((1 << config_size[index]) - 1);
      config_saturated[index] = index >= 3;
      quiet_worst[index] = 0;
      quiet_best[index] = 1 << 30;
      worst[index] = 0;
      worst_phase[index] = -1;
      queued_worst[index] = 0;
      total[index] = 0;
      count[index] = 0;
      measured[index] = 0;
      for (int phase = 0; phase < FRAME; phase++) begin
        reached[index][phase] = 1'b0;
      end
    end

    // A lead-in commit of every kind ends at other phases, so that the
    // commits behind it start back to back at more phases than steady
    // traffic of one kind reaches
    for (int index = 0; index < CONFIGS; index++) begin
      run(index, -1, 1'b0, 0);
      for (int lead = -1; lead < CONFIGS; lead++) begin
        for (int p = 0; p < FRAME; p++) begin
          run(index, lead, 1'b1, p);
        end
      end
    end

    $display("");
    $display("Cycles a commit, from its start to the start of the commit behind it, less one");
    $display("");
    $display("                        no   every phase      back to back");
    $display("groups  saturated  traffic  worst  phase  worst   mean  phases  rotations");
    for (int index = 0; index < CONFIGS; index++) begin
      phases = 0;
      for (int phase = 0; phase < FRAME; phase++) begin
        phases += int'(reached[index][phase]);
      end
      $display({column(6, $sformatf("%0d", config_size[index])),
                column(11, config_saturated[index] ? "yes" : "no"),
                column(9, (quiet_best[index] == quiet_worst[index])
                          ? $sformatf("%0d", quiet_worst[index])
                          : $sformatf("%0d-%0d", quiet_best[index], quiet_worst[index])),
                column(7, $sformatf("%0d", worst[index])),
                column(7, $sformatf("%0d", worst_phase[index])),
                column(7, $sformatf("%0d", queued_worst[index])),
                column(7, $sformatf("%.1f", (count[index] > 0) ? real'(total[index]) / count[index] : 0.0)),
                column(8, $sformatf("%0d", phases)),
                column(11, $sformatf("%0d", measured[index]))});
    end
    $display("");
    $display("FIGURE rotation_commit_cycles %0d (8 groups, start to start, limit %0d)",
             worst[CHECKED] + 1, COMMIT_LIMIT);
    $display("FIGURE rotation_saturated_commit_cycles %0d (8 saturated groups, start to start, limit %0d)",
             worst[CHECKED_SATURATED] + 1, COMMIT_LIMIT);

    pass = (short_runs == 0);
    for (int index = 0; index < CONFIGS; index++) begin
      if (measured[index] == 0 || quiet_worst[index] == 0) begin
        $display("ERROR: no rotation measured for %0d groups, saturated %0d",
                 config_size[index], config_saturated[index]);
        pass = 1'b0;
      end
    end
    foreach (limited[i]) begin
      spacing = ((worst[limited[i]] > quiet_worst[limited[i]]) ? worst[limited[i]] : quiet_worst[limited[i]]) + 1;
      if (spacing > COMMIT_LIMIT) begin
        $display("ERROR: commits of eight %0sgroups start %0d cycles apart, above %0d",
                 config_saturated[limited[i]] ? "saturated " : "", spacing, COMMIT_LIMIT);
        pass = 1'b0;
      end
    end
    if (pass) begin
      $display("ROTATION PASS");
    end else begin
      $display("ROTATION FAIL");
    end
    $finish;
  end

endmodule
