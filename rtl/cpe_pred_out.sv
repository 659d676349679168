// Prediction output: pairs the slices' 128-bit expansion beats into eight 256-bit beats
// and sends them on the east port. A prediction is written into one of two regions in
// four cycles and read out a beat at a time through a bus register, a skid register and
// the pin registers. pred_ready enables only the pin registers' clock gate, so every
// register works from registered state. space tells the sequencer a region is free.
module cpe_pred_out (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              expn_valid,
  input  logic [3:0][127:0] expn_data,
  input  logic              meta_valid,
  input  logic [5:0]        meta_user,
  input  logic [2:0]        meta_group,
  output logic              space,

  output logic              pred_valid,
  input  logic              pred_ready,
  output logic [255:0]      pred_data,
  output logic [5:0]        pred_user,
  output logic [2:0]        pred_group,
  output logic              pred_last
);

  typedef struct packed {
    logic         last;
    logic [2:0]   group;
    logic [5:0]   user;
    logic [255:0] data;
  } beat_t;

  // Region allocation
  logic [1:0] meta_region;
  logic [1:0] allocated;
  logic [1:0] allocated_next;
  logic [2:0][5:0] region_user;
  logic [2:0][2:0] region_group;
  logic       region_freed;

  assign allocated_next = allocated + 2'(meta_valid) - 2'(region_freed);

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_region <= 2'd0;
      allocated <= '0;
      space <= 1'b0;
    end else begin
      if (meta_valid) begin
        meta_region <= (meta_region == 2'd2) ? 2'd0 : meta_region + 2'd1;
      end
      allocated <= allocated_next;
      space <= (allocated_next < 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      region_user[meta_region] <= meta_user;
      region_group[meta_region] <= meta_group;
    end
  end

  // Region writes
  // Slice s beat i of a prediction lands in store[region][i][s]; output beat j is then
  // slice j/2's beats 2(j%2) and 2(j%2)+1.
  logic [1:0] in_beat;
  logic [1:0] write_region;
  logic [2:0] filled;
  logic [1:0] read_region;
  logic [2:0] read_beat;
  logic       read_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_beat <= '0;
      write_region <= 2'd0;
      filled <= '0;
    end else begin
      if (expn_valid) begin
        in_beat <= in_beat + 2'd1;
        if (in_beat == 2'd3) begin
          write_region <= (write_region == 2'd2) ? 2'd0 : write_region + 2'd1;
          filled[write_region] <= 1'b1;
        end
      end
      if (region_freed) begin
        filled[read_region] <= 1'b0;
      end
    end
  end

  logic [2:0][3:0][3:0][127:0] store;

  for (genvar r = 0; r < 3; r++) begin : g_region
    for (genvar i = 0; i < 4; i++) begin : g_beat
      logic write_clk;

      cpe_clock_gate u_write_gate (
        .clk     (clk),
        .en      ((expn_valid & (write_region == 2'(r)) & (in_beat == 2'(i))) | rst),
        .test_en (scan_en),
        .gclk    (write_clk)
      );

      logic [3:0][127:0] entry;

      always_ff @(posedge write_clk) begin
        entry <= expn_data;
      end

      assign store[r][i] = entry;
    end
  end

  // Region reads
  // read_region counts 0 to 2. Code 3 reads region 0, so that no read indexes
  // past the three regions and the netlist has no unknown to choose.
  beat_t      read_word;
  logic [1:0] read_index;

  assign read_index = (read_region == 2'd3) ? 2'd0 : read_region;

  always_comb begin
    read_word.data = {store[read_index][{read_beat[0], 1'b1}][read_beat[2:1]],
                      store[read_index][{read_beat[0], 1'b0}][read_beat[2:1]]};
    read_word.user = region_user[read_index];
    read_word.group = region_group[read_index];
    read_word.last = (read_beat == 3'd7);
  end

  // Bus register
  logic  bus_valid;
  beat_t bus_word;
  logic  skid_valid;
  beat_t skid_word;
  logic  bus_moves;
  logic  bus_clk;

  assign bus_moves = bus_valid & ~skid_valid;
  assign read_take = filled[read_index] & (~bus_valid | bus_moves);
  assign region_freed = read_take & (read_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_region <= 2'd0;
      read_beat <= '0;
      bus_valid <= 1'b0;
    end else begin
      if (read_take) begin
        read_beat <= read_beat + 3'd1;
        if (read_beat == 3'd7) begin
          read_region <= (read_region == 2'd2) ? 2'd0 : read_region + 2'd1;
        end
      end
      bus_valid <= read_take | (bus_valid & ~bus_moves);
    end
  end

  cpe_clock_gate u_bus_gate (
    .clk     (clk),
    .en      (read_take | rst),
    .test_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_word <= read_word;
  end

  // Skid register
  // It loads the bus word whenever it is empty, so its enable does not wait for
  // pred_ready; only its valid bit does.
  logic skid_clk;
  logic skid_fill;
  logic pin_held;

  cpe_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (~skid_valid | rst),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= bus_word;
  end

  // The skid is valid while the pin registers hold a beat and it has taken one.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_fill <= 1'b0;
    end else begin
      skid_fill <= skid_valid | bus_moves;
    end
  end

  assign skid_valid = skid_fill & pin_held;

  // Pin registers
  // A held beat stops their clock. A select in front of each of the 267 registers
  // needs more than the 35% of the period that pred_ready leaves, so the port meets
  // only the gate's enable. The gate's test enable, which is ORed with it inside
  // the cell, takes the rest of the load condition, so that pred_ready passes no
  // other gate. The side fields are cleared while no beat is valid, so they are
  // never unknown after reset.
  beat_t      next_word;
  logic       next_valid;
  logic [9:0] next_info;
  logic [9:0] pin_info;
  logic       pin_clk;
  logic       pin_toggle;
  logic       pin_toggle_seen;

  assign next_word = skid_valid ? skid_word : bus_word;
  assign next_valid = (skid_valid | bus_valid) & ~rst;
  assign next_info = {next_word.last, next_word.group, next_word.user} & {10{next_valid}};

  cpe_clock_gate u_pin_gate (
    .clk     (clk),
    .en      (pred_ready),
    .test_en (~pred_valid | rst | scan_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pred_data <= next_word.data;
    pin_info <= next_info;
  end

  // The reset clears the valid bit asynchronously, so that no beat transfers
  // at the first edge after rst_n falls.
  always_ff @(posedge pin_clk or posedge rst) begin
    if (rst) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= next_valid;
    end
  end

  // Held beat
  // Whether the pin registers held at the last edge is read from a bit that toggles
  // on their clock, so that pred_ready reaches no register input. The gate is open
  // in reset, which clears the bit, and one edge later its copy.
  always_ff @(posedge pin_clk) begin
    pin_toggle <= ~pin_toggle & ~rst;
  end

  always_ff @(posedge clk) begin
    pin_toggle_seen <= pin_toggle;
  end

  assign pin_held = pin_toggle == pin_toggle_seen;

  assign {pred_last, pred_group, pred_user} = pin_info;

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(expn_valid && in_beat == 2'd0 && filled[write_region]))
        else $error("expansion beats for a region that is still full");
      assert (!(meta_valid && allocated == 2'd3))
        else $error("prediction started without space");
    end
  end

endmodule
