# Top level: limits from the block specification
kind = "block"
kit = "asap7"
cells = 70000                   # twice the 35,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.5               # the top's share of the 3% rail budget, the slices' 0.5% on top

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram7_256x32 = 1.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.740               # 1.35 GHz
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                 # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "srs_*"                  # the SRS estimator is adjacent
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pred_*"                 # the beam-weight engine is across the die
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                      # every other port, clocks and resets too, in both modes
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "snapshot_lane_cycles"  # 16 cycles a snapshot at 8 lanes, 32 at 4
value = "bench_snapshot_cycles * bench_lanes"
max = 128

[[goal]]
figure = "die_area_um2"          # outline fixed at RTL freeze: 572.78 x 434.43 um
max = 248900
