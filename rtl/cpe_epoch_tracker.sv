// Snapshot descriptors and epoch boundaries, in acceptance order
//
// Every well-formed snapshot gets the next sequence number when the ingest
// reports it complete, and its descriptor is written into a table indexed by
// that number. The open epoch is followed here: a snapshot of another user or
// of a group already seen opens a new epoch, and one with srs_epoch_end closes
// its own. MU_BASE and FLOOR are sampled into the descriptor at that moment,
// so that a configuration write applies to epochs that open after it.
module cpe_epoch_tracker
  import cpe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            snap_done,
  input  logic                            snap_done_buf,
  input  logic [5:0]                      snap_done_user,
  input  logic [2:0]                      snap_done_group,
  input  logic                            snap_done_epoch_end,

  input  logic [4:0]                      mu_base,
  input  logic [3:0]                      floor_shift,

  // sequence numbers: described, and safe to copy from the slice buffers
  output logic [4:0]                      done_count,
  output logic [4:0]                      ready_count,
  output snapshot_t [SNAPSHOT_TAGS-1:0]   descriptors
);

  // Open epoch
  logic       open_valid;
  logic [5:0] open_user;
  logic [7:0] open_groups;
  logic       closes_open;
  logic       first;

  assign closes_open = open_valid & ((snap_done_user != open_user) | open_groups[snap_done_group]);
  assign first = ~open_valid | closes_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      open_user <= '0;
      open_groups <= '0;
    end else if (snap_done) begin
      open_valid <= ~snap_done_epoch_end;
      open_user <= snap_done_user;
      if (first) begin
        open_groups <= 8'(1) << snap_done_group;
      end else begin
        open_groups <= open_groups | (8'(1) << snap_done_group);
      end
    end
  end

  // Descriptor table
  snapshot_t written;

  assign written = '{
    user:        snap_done_user,
    group:       snap_done_group,
    first:       first,
    epoch_end:   snap_done_epoch_end,
    buffer:      snap_done_buf,
    mu_base:     mu_base,
    floor_shift: floor_shift
  };

  for (genvar i = 0; i < SNAPSHOT_TAGS; i++) begin : g_entry
    logic      clk_entry;
    snapshot_t entry;

    cpe_clock_gate u_gate (.clk(clk), .en((snap_done & (done_count == 5'(i))) | rst), .test_en(scan_en), .gclk(clk_entry));

    always_ff @(posedge clk_entry) begin
      entry <= written;
    end

    assign descriptors[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_count <= '0;
    end else if (snap_done) begin
      done_count <= done_count + 5'd1;
    end
  end

  // The last beats reach the slice buffers a few cycles after snap_done.
  logic [SNAP_READY_DELAY-1:0] done_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_line <= '0;
      ready_count <= '0;
    end else begin
      done_line <= {done_line[SNAP_READY_DELAY-2:0], snap_done};
      if (done_line[SNAP_READY_DELAY-1]) begin
        ready_count <= ready_count + 5'd1;
      end
    end
  end

endmodule
