# Antenna-slice partition, 1.41 GHz revision: the signed-off base layout after the timing ECO
include = "signoff/cpe_slice.limits.toml"
design = "designs/cpe_slice.json"

[files]
synth = "build/flow/cpe_slice/synth.v"
def = "build/flow/cpe_slice_eco/final.def"
gds = "build/flow/cpe_slice_eco/final.gds"

# The rounds only swap threshold voltages, resize, buffer and move cells.
[frozen]
start = "build/flow/cpe_slice/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "timing ECO of the routed base layout: the netlist function, pins, outline and clock tree are frozen"

[[goal]]
figure = "period_ns"
max = 0.709                     # 1.41 GHz

# Power and IR drop come from the workload run at the revision's own period.
[power]
workload = "test=workload +period_ns=0.709"

# Port budgets as in the base revision: the top takes 60% of the period and
# the slice keeps 40%, now 283.6 ps.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst"
input_pct = [0, 60]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 60]

[[timing.port]]
name = "snap_*"
input_pct = [0, 60]

[[timing.port]]
name = "cmd_*"
input_pct = [0, 60]

[[timing.port]]
name = "coef_*"
input_pct = [0, 60]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 60]

[[timing.port]]
name = "part_*"
output_pct = [0, 60]

[[timing.port]]
name = "expn_*"
output_pct = [0, 60]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# The top's SRAMs, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["sdc/cpe_slice_func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cpe_slice_shift_eco.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The command word's top bit is a spare that the sequencer drives low.
[[allow]]
what = "unread_input"
names = ["cmd_data[39]"]
reason = "spare bit of the slice command word (cpe_pkg::slice_cmd_t.spare), driven low by the sequencer and read by no slice logic"
