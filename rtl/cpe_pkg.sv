package cpe_pkg;

  // sizing
  parameter int LANES = 4;
  parameter int SLOT_CYCLES = 8 / LANES;
  parameter int FRAME_SLOTS = 16;
  parameter int FRAME_CYCLES = FRAME_SLOTS * SLOT_CYCLES;

  // geometry
  parameter int SLICES = 4;
  parameter int SLICE_ANTENNAS = 16;
  parameter int ANTENNAS = SLICES * SLICE_ANTENNAS;
  parameter int LANE_ANTENNAS = SLICE_ANTENNAS / LANES;
  parameter int USERS = 64;
  parameter int GROUPS = 8;
  parameter int COLUMNS = 4;
  parameter int TAPS = 4;

  // arithmetic
  parameter int MU_MAX = 22;
  parameter int MU_BOOST_MAX = 8;
  parameter int MU_BASE_RESET = 8;
  parameter int FLOOR_RESET = 8;

  // ring
  parameter logic [7:0] RING_NODE = 8'h21;
  parameter logic [31:0] RING_ID = 32'h43504531;

  // initialization sweep
  parameter int INIT_CYCLES = 256;

  // slice command word
  parameter int CMD_WIDTH = 40;

  typedef enum logic [3:0] {
    LOP_NOP       = 4'd0,
    LOP_PROJ      = 4'd1,
    LOP_ACC       = 4'd2,
    LOP_EXP       = 4'd3,
    LOP_SPILL     = 4'd4,
    LOP_NORM_R    = 4'd5,
    LOP_NORM_S    = 4'd6,
    LOP_PROJ_R    = 4'd7,
    LOP_PROJ_U    = 4'd8,
    LOP_INIT_ONE  = 4'd9,
    LOP_INIT_ZERO = 4'd10
  } lane_op_t;

  typedef enum logic [2:0] {
    POP_NONE     = 3'd0,
    POP_SNAP_WR  = 3'd1,
    POP_H_RD     = 3'd2,
    POP_WLOAD    = 3'd3,
    POP_SPILL_WR = 3'd4
  } port_op_t;

  typedef struct packed {
    logic       spare;
    logic [6:0] waddr;
    logic [1:0] pcol;
    logic       psel;
    logic       half;
    port_op_t   pop;
    logic [1:0] commit_col;
    logic       commit_ctx;
    logic       commit;
    logic [4:0] mu;
    logic       last;
    logic       first;
    logic [5:0] user;
    logic       ctx;
    logic [1:0] col;
    logic       hshift;
    lane_op_t   lop;
  } slice_cmd_t;

  // slice pipeline latencies, in cycles from the command's slice input register
  // At four lanes the second antenna pair of every lane runs one cycle behind
  // the first, so each pass through the lanes takes one cycle more.
  parameter int LAT_PART = 6 + SLOT_CYCLES;
  parameter int LAT_EXPN = 7 + SLOT_CYCLES;
  parameter int LAT_SPILL = 7 + SLOT_CYCLES;
  parameter int LAT_UPDATE = 6 + SLOT_CYCLES;
  parameter int LAT_WLOAD = 3;
  parameter int LAT_HRD = 3;

  // cycles by which NORM_S and PROJ_U may lead their MGS coefficient at the
  // slice's coef input register (four lanes only, to keep the MGS steps)
  parameter int COEF_LEAD = SLOT_CYCLES - 1;

  // slice coefficient registers (coef_sel)
  parameter logic [3:0] COEF_C = 4'd0;
  parameter logic [3:0] COEF_P = 4'd4;
  parameter logic [3:0] COEF_MGS = 4'd8;

  // top pipeline latencies
  parameter int LAT_RSQRT = 8;
  parameter int LAT_REDUCE = 3;

  // working store map
  parameter int RING_SLOTS = 16;
  parameter int SPILL_ENTRIES = 8;
  parameter logic [6:0] SPILL_BASE = 7'd32;

  // sequencer sizes
  parameter int EXPAND_DEPTH = 6;
  parameter int SNAPSHOT_TAGS = 32;
  parameter int SNAP_READY_DELAY = 4;

  // snapshot descriptor, written when a snapshot completes at ingest
  typedef struct packed {
    logic [5:0] user;
    logic [2:0] group;
    logic       first;
    logic       epoch_end;
    logic       buffer;
    logic [4:0] mu_base;
    logic [3:0] floor_shift;
  } snapshot_t;

  // MGS step offsets, from the reduction command to the command that uses its
  // coefficient: slice pipeline, slice output and top capture registers, the
  // reduction stages and, for a normalization, the reciprocal square root,
  // less the lead allowed at four lanes
  parameter int MGS_UPDATE_CYCLES = LAT_PART + 2 + LAT_REDUCE - COEF_LEAD;
  parameter int MGS_SCALE_CYCLES = LAT_PART + 2 + (LAT_REDUCE - 1) + LAT_RSQRT + 1 - COEF_LEAD;

  // step limits, from the reduction command at the slice to the column seen
  parameter int PROJECTION_STEP_LIMIT = 20;
  parameter int NORMALIZATION_STEP_LIMIT = 28;

  typedef enum logic [1:0] {
    MGS_NORM_PRE   = 2'd0,
    MGS_NORM_AFTER = 2'd1,
    MGS_PROJ       = 2'd2
  } mgs_op_t;

  // partial kinds seen by the reduction
  typedef enum logic [1:0] {
    RED_PROJ       = 2'd0,
    RED_NORM_PRE   = 2'd1,
    RED_NORM_AFTER = 2'd2,
    RED_PROJ_R     = 2'd3
  } reduce_kind_t;

endpackage
