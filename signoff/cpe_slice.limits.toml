# Antenna-slice partition: limits from the block specification
kind = "block"
kit = "asap7"
cells = 136000                  # twice the 68,000-cell estimate

[limits]
ir_drop_pct = 0.5               # the slice's share of the 3% rail budget (0.32% measured at 1.35 GHz)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.740               # 1.35 GHz
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "die_area_um2"          # outline fixed at RTL freeze: 243.32 x 163.08 um
max = 39700
