// Core registers of the ring map and the core side of the ring request handshake.
// A request is decoded once its synchronized req is seen; the answer is held on ack,
// ack_error and ack_rdata until req falls. A TAP_LOAD write waits until the AR unit has
// taken the staged taps. Every access is an error while core_ready is low.
module cpe_core_regs
  import cpe_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             req,
  input  logic             req_write,
  input  logic [15:0]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             ack,
  output logic             ack_error,
  output logic [31:0]      ack_rdata,
  input  logic             core_ready,

  output logic [4:0]       mu_base,
  output logic [3:0]       floor_shift,

  input  logic             count_accepted,
  input  logic             count_malformed,
  input  logic             count_commit,
  input  logic             count_drop,

  output logic             tap_load_valid,
  output logic [5:0]       tap_load_user,
  output logic [3:0][31:0] tap_load_taps,
  input  logic             tap_load_ready
);

  localparam logic [15:0] ADDR_CONFIG    = 16'h0002;
  localparam logic [15:0] ADDR_SNAPSHOTS = 16'h0003;
  localparam logic [15:0] ADDR_MALFORMED = 16'h0004;
  localparam logic [15:0] ADDR_COMMITS   = 16'h0005;
  localparam logic [15:0] ADDR_DROPS     = 16'h0006;
  localparam logic [15:0] ADDR_TAP_STAGE = 16'h0008;
  localparam logic [15:0] ADDR_TAP_LOAD  = 16'h000C;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ANSWER
  } state_t;

  state_t state;

  // Counters
  logic [31:0] snapshots;
  logic [31:0] malformed;
  logic [31:0] commits;
  logic [31:0] drops;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshots <= '0;
      malformed <= '0;
      commits <= '0;
      drops <= '0;
    end else begin
      if (count_accepted) begin
        snapshots <= snapshots + 32'd1;
      end
      if (count_malformed) begin
        malformed <= malformed + 32'd1;
      end
      if (count_commit) begin
        commits <= commits + 32'd1;
      end
      if (count_drop) begin
        drops <= drops + 32'd1;
      end
    end
  end

  // Request decode
  logic        is_config;
  logic        is_counter;
  logic        is_stage;
  logic        is_load;
  logic        valid_address;
  logic        refused;
  logic        start;
  logic [31:0] read_value;

  assign is_config = (req_addr == ADDR_CONFIG);
  assign is_counter = (req_addr >= ADDR_SNAPSHOTS) & (req_addr <= ADDR_DROPS);
  assign is_stage = (req_addr[15:2] == ADDR_TAP_STAGE[15:2]);
  assign is_load = (req_addr == ADDR_TAP_LOAD);
  assign valid_address = is_config | is_stage | is_load | (is_counter & ~req_write);
  assign refused = ~core_ready | ~valid_address;
  assign start = (state == IDLE) & req;

  always_comb begin
    read_value = '0;
    case (req_addr[3:0])
      4'h2: read_value = {20'b0, floor_shift, 3'b0, mu_base};
      4'h3: read_value = snapshots;
      4'h4: read_value = malformed;
      4'h5: read_value = commits;
      4'h6: read_value = drops;
      4'h8: read_value = tap_load_taps[0];
      4'h9: read_value = tap_load_taps[1];
      4'hA: read_value = tap_load_taps[2];
      4'hB: read_value = tap_load_taps[3];
      default: read_value = '0;
    endcase
  end

  // Register writes
  logic write_now;

  assign write_now = start & req_write & ~refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      mu_base <= 5'(MU_BASE_RESET);
      floor_shift <= 4'(FLOOR_RESET);
      tap_load_taps <= '0;
    end else if (write_now) begin
      if (is_config) begin
        mu_base <= req_wdata[4:0];
        floor_shift <= req_wdata[11:8];
      end
      if (is_stage) begin
        tap_load_taps[req_addr[1:0]] <= req_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && is_load) begin
      tap_load_user <= req_wdata[5:0];
    end
  end

  // Handshake
  // If req falls before a tap load is taken, the ring side was reset: the load still
  // completes, but no ack is raised, so a later request is never answered by it.
  logic dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
      tap_load_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (write_now && is_load) begin
              state <= LOAD;
              tap_load_valid <= 1'b1;
              dropped <= 1'b0;
            end else begin
              state <= ANSWER;
              ack <= 1'b1;
            end
          end
        end
        LOAD: begin
          if (!req) begin
            dropped <= 1'b1;
          end
          if (tap_load_ready) begin
            tap_load_valid <= 1'b0;
            if (dropped || !req) begin
              state <= IDLE;
            end else begin
              state <= ANSWER;
              ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!req) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Answer, held while ack is up
  always_ff @(posedge clk) begin
    if (start) begin
      ack_error <= refused;
      ack_rdata <= (refused || req_write) ? 32'h0 : read_value;
    end
  end

endmodule
