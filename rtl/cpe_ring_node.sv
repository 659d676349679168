// Register-ring node of the block. Packets for other nodes and all responses pass
// through unchanged; a request for this node stops the input until its response has
// been queued. ID and STATUS are answered here, and the core registers over a four-phase
// req/ack handshake with the core. A core answer counts only if core_ready stays up for
// three cycles after it was captured and no core reset has arrived by the time its
// header is presented on ring_out, because a core reset in flight can corrupt it.
module cpe_ring_node
  import cpe_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready_sync,
  input  logic        core_rst,
  input  logic        defaults_pending_sync,
  output logic        defaults_taken
);

  localparam logic [1:0]  TYPE_READ  = 2'd0;
  localparam logic [1:0]  TYPE_WRITE = 2'd1;
  localparam logic [1:0]  TYPE_OK    = 2'd2;
  localparam logic [1:0]  TYPE_ERROR = 2'd3;
  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;

  // Handshake walk-through under resets
  // Ring reset: req falls with the node. A core that has not yet seen req stays idle; one
  // answering a register drops ack when it sees req low; one waiting for a tap load
  // finishes the load and raises no ack. Either way ack is low again well within the
  // minimum ring reset, and a new request is only raised once ack is seen low.
  // Core reset: ack and core_ready fall. In WAIT_ACK the node drops req when it sees
  // core_ready low and answers with an error; in SETTLE the answer becomes an error. A
  // core leaving reset while req is still up answers it with an error and no effect,
  // because core_ready stays low for the whole sweep. The synchronized core_ready lags
  // the reset by up to three cycles, so the assertion itself (core_rst, from the core
  // reset's own synchronizer on this clock) also makes the answer an error, up to the
  // edge that presents the response header.
  typedef enum logic [2:0] {
    HEADER,
    FORWARD,
    WRITE_DATA,
    ISSUE,
    WAIT_ACK,
    SETTLE,
    RESPOND_HEADER,
    RESPOND_DATA
  } state_t;

  state_t state;
  state_t state_next;

  // Output queue
  logic [1:0]  out_count;
  logic [1:0]  out_count_next;
  logic        out_write_ptr;
  logic        out_read_ptr;
  logic        out_push;
  logic [31:0] out_push_data;
  logic        out_pop;
  logic        out_valid;
  logic [1:0][31:0] out_entry;

  assign out_valid = (out_count != 2'd0);
  assign out_pop = out_valid & ring_out_ready & ~ring_rst;
  assign out_count_next = out_count + 2'(out_push) - 2'(out_pop);
  assign ring_out_valid = out_valid & ~ring_rst;
  assign ring_out_data = out_entry[out_read_ptr];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_count <= '0;
      out_write_ptr <= 1'b0;
      out_read_ptr <= 1'b0;
    end else begin
      out_count <= out_count_next;
      if (out_push) begin
        out_write_ptr <= ~out_write_ptr;
      end
      if (out_pop) begin
        out_read_ptr <= ~out_read_ptr;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_out
    logic entry_clk;

    cpe_clock_gate u_entry_gate (
      .clk     (ring_clk),
      .en      ((out_push & (out_write_ptr == 1'(i))) | ring_rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= out_push_data;
    end

    assign out_entry[i] = entry;
  end

  // Input words
  logic        ready_q;
  logic        in_take;
  logic [1:0]  in_type;
  logic        for_us;
  logic        two_words;
  logic        request_done;

  assign ring_in_ready = ready_q & ~ring_rst;
  assign in_take = ring_in_valid & ring_in_ready;
  assign in_type = ring_in_data[31:30];
  assign for_us = (ring_in_data[23:16] == RING_NODE) & ~in_type[1];
  assign two_words = (in_type != TYPE_READ);

  // The request is complete with a read header or a write's data word
  assign request_done = in_take & (((state == HEADER) & for_us & (in_type == TYPE_READ)) |
                                   (state == WRITE_DATA));

  // Request registers
  logic        request_load;
  logic        request_clk;

  assign request_load = in_take & (((state == HEADER) & for_us) | (state == WRITE_DATA));

  cpe_clock_gate u_request_gate (
    .clk     (ring_clk),
    .en      (request_load | ring_rst),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (state == WRITE_DATA) begin
      req_wdata <= ring_in_data;
    end else begin
      req_write <= (in_type == TYPE_WRITE);
      req_addr <= ring_in_data[15:0];
      req_wdata <= '0;
    end
  end

  // Status
  // The sequencer holds defaults_pending from the end of each sweep until it sees
  // defaults_taken, so a sweep that ends while this node is in reset still shows.
  // taps_defaulted stays set through either reset alone until software clears
  // it, and only both resets together clear it.
  logic taps_defaulted;
  logic taps_defaulted_read;
  logic status_clear;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      defaults_taken <= 1'b0;
      if (core_rst) begin
        taps_defaulted <= 1'b0;
      end
    end else begin
      defaults_taken <= defaults_pending_sync;
      if (defaults_pending_sync && !defaults_taken) begin
        taps_defaulted <= 1'b1;
      end else if (status_clear) begin
        taps_defaulted <= 1'b0;
      end
    end
  end

  assign taps_defaulted_read = taps_defaulted | (defaults_pending_sync & ~defaults_taken);

  // Core reset since the request's header was taken
  logic core_hit;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      core_hit <= 1'b0;
    end else if (in_take && state == HEADER && for_us) begin
      core_hit <= core_rst;
    end else begin
      core_hit <= core_hit | core_rst;
    end
  end

  // Answers
  logic        done_write;
  logic [15:0] done_addr;
  logic        done_local;
  logic        local_answer;
  logic        local_error;
  logic [31:0] local_data;
  logic        answer_load;
  logic        answer_error_next;
  logic [31:0] answer_data_next;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        answer_clk;
  logic        core_answer;
  logic        core_lost;
  logic        core_target;
  logic        header_push;
  logic        header_error;

  assign done_write = (state == WRITE_DATA);
  assign done_addr = done_write ? req_addr : ring_in_data[15:0];
  assign done_local = (done_addr == ADDR_ID) | (done_addr == ADDR_STATUS);
  assign local_answer = request_done & (done_local | ~core_ready_sync);
  assign status_clear = local_answer & done_write & (done_addr == ADDR_STATUS) & ring_in_data[1];
  assign core_answer = (state == WAIT_ACK) & ack & core_ready_sync;
  assign core_lost = ((state == ISSUE) | (state == WAIT_ACK) | (state == SETTLE)) & ~core_ready_sync;

  always_comb begin
    local_error = 1'b1;
    local_data = '0;
    if (core_ready_sync || done_local) begin
      if (done_addr == ADDR_ID) begin
        local_error = done_write;
        local_data = done_write ? 32'h0 : RING_ID;
      end else if (done_addr == ADDR_STATUS) begin
        local_error = 1'b0;
        local_data = done_write ? 32'h0 : {30'b0, taps_defaulted_read, core_ready_sync};
      end
    end
  end

  // The response header is pushed only into an empty queue, or behind a word that
  // leaves at the same edge, so the edge that pushes it also presents it on
  // ring_out. Its type is final there, and the answer registers take it with the
  // data word that follows (zero for an error).
  assign core_target = (req_addr != ADDR_ID) & (req_addr != ADDR_STATUS);
  assign header_error = answer_error | (core_target & (~core_ready_sync | core_hit | core_rst));

  always_comb begin
    answer_error_next = 1'b1;
    answer_data_next = '0;
    if (header_push) begin
      answer_error_next = header_error;
      answer_data_next = header_error ? 32'h0 : answer_data;
    end else if (local_answer) begin
      answer_error_next = local_error;
      answer_data_next = local_data;
    end else if (core_answer) begin
      answer_error_next = ack_error;
      answer_data_next = ack_error ? 32'h0 : ack_rdata;
    end
  end

  assign answer_load = local_answer | core_answer | core_lost | header_push;

  cpe_clock_gate u_answer_gate (
    .clk     (ring_clk),
    .en      (answer_load | ring_rst),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_error <= answer_error_next;
    answer_data <= answer_data_next;
  end

  // Request sequence
  // SETTLE holds a core answer for three cycles; core_ready must stay up throughout,
  // and ack must have fallen before the response goes out.
  logic [1:0] settle_wait;
  logic       room;
  logic       header_room;
  logic       settle_done;

  assign room = (out_count != 2'd2) | out_pop;
  assign header_room = (out_count == 2'd0) | ((out_count == 2'd1) & out_pop);
  assign settle_done = (state == SETTLE) & (settle_wait == 2'd2) & ~ack & header_room;

  always_comb begin
    state_next = state;
    case (state)
      HEADER: begin
        if (in_take) begin
          if (for_us && in_type == TYPE_WRITE) begin
            state_next = WRITE_DATA;
          end else if (for_us) begin
            state_next = local_answer ? RESPOND_HEADER : (ack ? ISSUE : WAIT_ACK);
          end else if (two_words) begin
            state_next = FORWARD;
          end
        end
      end
      FORWARD: begin
        if (in_take) begin
          state_next = HEADER;
        end
      end
      WRITE_DATA: begin
        if (in_take) begin
          state_next = local_answer ? RESPOND_HEADER : (ack ? ISSUE : WAIT_ACK);
        end
      end
      ISSUE: begin
        if (!core_ready_sync) begin
          state_next = RESPOND_HEADER;
        end else if (!ack) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (ack || !core_ready_sync) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (settle_done) begin
          state_next = RESPOND_DATA;
        end
      end
      RESPOND_HEADER: begin
        if (header_room) begin
          state_next = RESPOND_DATA;
        end
      end
      default: begin
        if (room) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= HEADER;
      req <= 1'b0;
      settle_wait <= '0;
      ready_q <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next == WAIT_ACK && state != WAIT_ACK) begin
        req <= 1'b1;
      end else if (state == WAIT_ACK && state_next != WAIT_ACK) begin
        req <= 1'b0;
      end
      if (state != SETTLE) begin
        settle_wait <= '0;
      end else if (settle_wait != 2'd2) begin
        settle_wait <= settle_wait + 2'd1;
      end
      ready_q <= ((state_next == HEADER) | (state_next == FORWARD) | (state_next == WRITE_DATA)) &
                 (out_count_next != 2'd2);
    end
  end

  // Queue pushes
  assign header_push = settle_done | ((state == RESPOND_HEADER) & header_room);

  always_comb begin
    out_push = 1'b0;
    out_push_data = ring_in_data;
    if ((state == HEADER || state == FORWARD) && in_take && !request_load) begin
      out_push = 1'b1;
    end else if (header_push) begin
      out_push = 1'b1;
      out_push_data = {header_error ? TYPE_ERROR : TYPE_OK, 6'b0, RING_NODE, req_addr};
    end else if (state == RESPOND_DATA && room) begin
      out_push = 1'b1;
      out_push_data = answer_data;
    end
  end

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Protocol checks
  always_ff @(posedge ring_clk) begin
    if (reset_seen && !ring_rst) begin
      assert (!(req && state != WAIT_ACK))
        else $error("req up outside WAIT_ACK");
    end
  end

endmodule
