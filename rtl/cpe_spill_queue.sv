// Queue of spilled epochs waiting for an MGS context
module cpe_spill_queue
  import cpe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // entry taken when an epoch's spill is planned
  input  logic                          push,
  input  logic [5:0]                    push_user,
  input  logic [3:0]                    push_floor,
  input  logic [4:0]                    push_mu,
  input  logic [GROUPS-1:0]             push_groups,
  input  logic [GROUPS-1:0]             push_mask,
  output logic [2:0]                    push_index,
  output logic                          room,

  // last spill write of a column issued
  input  logic                          mark_ready,
  input  logic [2:0]                    mark_index,
  input  logic [1:0]                    mark_col,

  // oldest entry, freed once its columns are loaded
  output logic                          head_valid,
  output logic [3:0]                    head_spilled,
  output logic [2:0]                    head_index,
  output logic [5:0]                    head_user,
  output logic [3:0]                    head_floor,
  output logic [4:0]                    head_mu,
  output logic [GROUPS-1:0]             head_groups,
  output logic [GROUPS-1:0]             head_mask,
  input  logic                          pop,

  // saturated group of an entry's last snapshot, known after its push
  input  logic                          saturated,
  input  logic [2:0]                    saturated_index,
  input  logic [2:0]                    saturated_group,

  output logic [SPILL_ENTRIES-1:0]      entry_valid,
  output logic [SPILL_ENTRIES-1:0][5:0] entry_user
);

  logic [SPILL_ENTRIES-1:0][3:0] spilled;
  logic [SPILL_ENTRIES-1:0][3:0] entry_floor;
  logic [SPILL_ENTRIES-1:0][4:0] entry_mu;
  logic [SPILL_ENTRIES-1:0][GROUPS-1:0] entry_groups;
  logic [SPILL_ENTRIES-1:0][GROUPS-1:0] entry_mask;
  logic [2:0]                    tail;
  logic [3:0]                    count;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      spilled <= '0;
      tail <= '0;
      head_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        entry_valid[tail] <= 1'b1;
        spilled[tail] <= '0;
        tail <= tail + 3'd1;
      end
      if (mark_ready) begin
        spilled[mark_index][mark_col] <= 1'b1;
      end
      if (pop) begin
        entry_valid[head_index] <= 1'b0;
        head_index <= head_index + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_user[tail] <= push_user;
      entry_floor[tail] <= push_floor;
      entry_mu[tail] <= push_mu;
      entry_groups[tail] <= push_groups;
      entry_mask[tail] <= push_mask;
    end
    if (saturated) begin
      entry_mask[saturated_index][saturated_group] <= 1'b1;
    end
  end

  assign push_index = tail;
  assign room = (count != 4'(SPILL_ENTRIES));
  assign head_valid = entry_valid[head_index];
  assign head_spilled = spilled[head_index];
  assign head_user = entry_user[head_index];
  assign head_floor = entry_floor[head_index];
  assign head_mu = entry_mu[head_index];
  assign head_groups = entry_groups[head_index];
  assign head_mask = entry_mask[head_index];

  // Checks start once the module has seen its reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(push && !room))
        else $error("spill queue overflow");
      assert (!(pop && !head_valid))
        else $error("spill queue popped while empty");
      assert (!(saturated && (!entry_valid[saturated_index] || spilled[saturated_index][0] || (push && tail == saturated_index))))
        else $error("saturation mark for spill queue entry %0d after a context could take it", saturated_index);
    end
  end

endmodule
