# Top level, 1.41 GHz revision: the signed-off base layout after the timing ECO, with the ECO slices
include = ["signoff/cpe_top.limits.toml", "signoff/cpe_top.bumps.toml"]
design = "designs/cpe_top.json"

[files]
synth = "build/flow/cpe_top/synth.v"
def = "build/flow/cpe_top_eco/final.def"
gds = "build/flow/cpe_top_eco/final.gds"

# The rounds only swap threshold voltages, resize, buffer and move cells.
[frozen]
start = "build/flow/cpe_top/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "timing ECO of the routed base layout: the netlist function, pins, outline and clock tree are frozen"

[[goal]]
figure = "period_ns"
max = 0.709                     # 1.41 GHz

# Power and IR drop come from the workload run at the revision's own period.
[power]
workload = "test=workload +period_ns=0.709"

# Scan ports have 40% outside in both modes, and in shift so has every
# other port, of the tester's period.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "srs_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "pred_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "cpe_slice"
lef = "build/flow/cpe_slice_eco/cpe_slice_eco.lef"
gds = "build/flow/cpe_slice_eco/final.gds"
lib = { slow = "build/flow/cpe_slice_eco/cpe_slice_eco_slow.lib", typical = "build/flow/cpe_slice_eco/cpe_slice_eco_typical.lib", fast = "build/flow/cpe_slice_eco/cpe_slice_eco_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["sdc/cpe_top_func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cpe_top_shift_eco.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Shift holds the synchronized resets inactive through scan_en, so the reset
# pins reach the synchronizers alone only in functional mode.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_en holds both synchronized resets inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through two-stage synchronizers, rst_n one on each clock and ring_rst_n one on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*"]
to = ["u_crossing.u_req_sync.first_stage*"]
reason = "ring request and the default-taps acknowledge into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.*"]
to = ["u_crossing.u_ack_sync.first_stage*"]
reason = "core acknowledge and core_ready into the ring clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.core_ready", "u_sequencer.defaults_pending"]
reason = "core_ready and the default-taps flag into the ring clock through the acknowledge synchronizer's other chains"

# Read data and the error flag are held in the core registers while ack is up,
# and the ring node takes them only after it has seen the synchronized ack.
[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_error", "u_core_regs.ack_rdata"]
to = ["u_ring_node.answer_data", "u_ring_node.answer_error"]
reason = "held core answer, taken by the ring node after the synchronized acknowledge"

# The request's address and write flag are held by the ring node while req is
# up, and the core registers decode them only after the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_addr", "u_ring_node.req_write"]
to = ["u_core_regs.*"]
reason = "held ring address and write flag, decoded by the core registers after the synchronized request"

# Write data is held by the ring node while req is up, and the core registers
# take it only after the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_wdata"]
to = ["u_core_regs.floor_shift", "u_core_regs.mu_base", "u_core_regs.tap_load_taps", "u_core_regs.tap_load_user"]
reason = "held ring write data, taken by the core registers after the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the first scan flop's SI pin in a slice, which scan_en (held low in this mode) deselects; its setup is false in this mode because the slice's timing model keeps the arc"
