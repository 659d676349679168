// SRS ingest: takes 16-beat snapshots from the estimator and hands them to the slices.
// Beats pass the pin registers, where samples saturate symmetrically, and a three-entry
// skid FIFO that lets srs_ready leave a register. The framer checks srs_last, user and
// group, sends beat b to slice b/4 into one of two snapshot buffers, and tells the
// sequencer when a well-formed snapshot is complete; a malformed one frees its buffer.
module cpe_srs_ingest (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 enable,

  input  logic                 srs_valid,
  output logic                 srs_ready,
  input  logic [127:0]         srs_data,
  input  logic [5:0]           srs_user,
  input  logic [2:0]           srs_group,
  input  logic                 srs_last,
  input  logic                 srs_epoch_end,

  output logic [3:0]           snap_valid,
  output logic [3:0][2:0]      snap_beat,
  output logic [3:0][127:0]    snap_data,

  output logic                 snap_done,
  output logic                 snap_done_buf,
  output logic [5:0]           snap_done_user,
  output logic [2:0]           snap_done_group,
  output logic                 snap_done_epoch_end,
  input  logic                 snap_release,
  input  logic                 snap_release_buf,

  output logic                 count_accepted,
  output logic                 count_malformed
);

  localparam int FIFO_DEPTH = 3;

  typedef struct packed {
    logic         last;
    logic         epoch_end;
    logic [2:0]   group;
    logic [5:0]   user;
    logic [127:0] data;
  } beat_t;

  // Input pin registers
  logic         pin_valid;
  logic [127:0] pin_data;
  logic [5:0]   pin_user;
  logic [2:0]   pin_group;
  logic         pin_last;
  logic         pin_epoch_end;
  logic         ready_seen;
  logic         pin_taken;

  always_ff @(posedge clk) begin
    pin_valid <= srs_valid;
    pin_data <= srs_data;
    pin_user <= srs_user;
    pin_group <= srs_group;
    pin_last <= srs_last;
    pin_epoch_end <= srs_epoch_end;
  end

  // srs_ready as it stood at the edge that filled the pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= srs_ready;
    end
  end

  assign pin_taken = pin_valid & ready_seen;

  // Symmetric saturation
  beat_t pin_beat;

  always_comb begin
    pin_beat.last = pin_last;
    pin_beat.epoch_end = pin_epoch_end;
    pin_beat.group = pin_group;
    pin_beat.user = pin_user;
    for (int i = 0; i < 8; i++) begin
      if (pin_data[16*i +: 16] == 16'h8000) begin
        pin_beat.data[16*i +: 16] = 16'h8001;
      end else begin
        pin_beat.data[16*i +: 16] = pin_data[16*i +: 16];
      end
    end
  end

  // Skid FIFO
  beat_t      fifo_entry [FIFO_DEPTH];
  logic [1:0] fifo_write_ptr;
  logic [1:0] fifo_read_ptr;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic       fifo_pop;
  beat_t      head;

  always_ff @(posedge clk) begin
    if (pin_taken) begin
      fifo_entry[fifo_write_ptr] <= pin_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (pin_taken) begin
        fifo_write_ptr <= (fifo_write_ptr == 2'd2) ? 2'd0 : fifo_write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= (fifo_read_ptr == 2'd2) ? 2'd0 : fifo_read_ptr + 2'd1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  assign fifo_count_next = fifo_count + 2'(pin_taken) - 2'(fifo_pop);

  // The pointer never reaches 3, so entry 2 also serves that code
  assign head = fifo_read_ptr[1] ? fifo_entry[2] : (fifo_read_ptr[0] ? fifo_entry[1] : fifo_entry[0]);

  // Registered ready
  // A beat may already be in flight at this edge, so room for it is kept. The
  // reset clears it asynchronously, so that no beat transfers at the first edge
  // after rst_n falls.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      srs_ready <= 1'b0;
    end else begin
      srs_ready <= enable & (3'(fifo_count_next) + 3'(srs_ready) <= 3'd2);
    end
  end

  // Framer state
  logic [3:0] beat_count;
  logic       hunting;
  logic       mismatch;
  logic [5:0] snapshot_user;
  logic [2:0] snapshot_group;
  logic       write_buffer;
  logic [1:0] buffer_busy;

  logic       starting;
  logic       final_beat;
  logic       same_source;
  logic       mismatch_next;
  logic       forward_beat;
  logic       early_last;
  logic       missing_last;
  logic       complete;
  logic       malformed;

  assign starting = (beat_count == 4'd0);
  assign fifo_pop = (fifo_count != 2'd0) & (hunting | ~starting | ~buffer_busy[write_buffer]);
  assign forward_beat = fifo_pop & ~hunting;

  assign final_beat = (beat_count == 4'd15);
  assign same_source = (head.user == snapshot_user) & (head.group == snapshot_group);
  assign mismatch_next = ~starting & (mismatch | ~same_source);
  assign early_last = head.last & ~final_beat;
  assign missing_last = final_beat & ~head.last;
  assign complete = final_beat & head.last & ~mismatch_next;
  assign malformed = early_last | missing_last | (final_beat & mismatch_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      hunting <= 1'b0;
      mismatch <= 1'b0;
      write_buffer <= 1'b0;
      buffer_busy <= '0;
    end else begin
      if (snap_release) begin
        buffer_busy[snap_release_buf] <= 1'b0;
      end

      // Discard up to the next srs_last
      if (fifo_pop & hunting & head.last) begin
        hunting <= 1'b0;
      end

      if (forward_beat) begin
        mismatch <= mismatch_next;
        if (starting) begin
          buffer_busy[write_buffer] <= 1'b1;
        end
        if (malformed) begin
          beat_count <= '0;
          buffer_busy[write_buffer] <= 1'b0;
          hunting <= missing_last;
        end else if (final_beat) begin
          beat_count <= '0;
          write_buffer <= ~write_buffer;
        end else begin
          beat_count <= beat_count + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_beat & starting) begin
      snapshot_user <= head.user;
      snapshot_group <= head.group;
    end
  end

  // Beats to the slices
  logic [127:0] beat_data;
  logic [2:0]   beat_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        snap_valid[slice] <= forward_beat & (beat_count[3:2] == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= head.data;
    beat_tag <= {write_buffer, beat_count[1:0]};
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      snap_data[slice] = beat_data;
      snap_beat[slice] = beat_tag;
    end
  end

  // Snapshot results
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_done <= 1'b0;
      count_malformed <= 1'b0;
    end else begin
      snap_done <= forward_beat & complete;
      count_malformed <= forward_beat & malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_beat & final_beat) begin
      snap_done_buf <= write_buffer;
      snap_done_user <= snapshot_user;
      snap_done_group <= snapshot_group;
      snap_done_epoch_end <= head.epoch_end;
    end
  end

  assign count_accepted = snap_done;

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
      assert (!snap_release || buffer_busy[snap_release_buf])
        else $error("snapshot buffer %0d released while free", snap_release_buf);
      assert (!(pin_taken && !fifo_pop && fifo_count == 2'(FIFO_DEPTH)))
        else $error("SRS skid FIFO overflow");
    end
  end

endmodule
