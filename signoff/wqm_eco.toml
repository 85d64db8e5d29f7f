include = "signoff/wqm_eco.limits.toml"

# written by make eco-design from design.json, with the patched RTL
design = "build/eco/design.json"

# the timing audit of the constraints goes port by port, twice, and takes
# close to two hours at 50,000 cells, against a stock time-out of one
patience = 3

[vars]
base = "build/flow/results/asap7/wqm/base"
results = "build/flow/results/asap7/wqm/eco"

[files]
synth = "build/eco/synth/wqm.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The ECO changes logic and wires only. The three new flops join existing
# clock leaves and scan chains; the other names are the gates that only the
# old cones read, which the ECO stage sweeps and lists in its report
# eco_removed.txt. New cells are not placement changes and need no entry.
[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "u_csr.quick_enable*", "u_issue.p2_op[64]*", "u_ts_port.g_quick.capture_quick*",
  "_090725_", "_090734_", "_090738_", "_090696_", "_090741_", "_090747_",
  "_090743_", "_084214_", "_084218_", "_084208_", "_084216_", "_084206_",
  "_084220_", "_084210_", "_086298_", "_090692_", "_090727_", "_090729_",
  "_090736_", "_090708_", "_090753_", "_084205_", "_084213_", "_082902_",
  "_092480_", "_092393_", "_092489_", "_092491_", "_092157_", "_055851_",
  "_084204_", "_084212_", "rebuffer3440",
]
reason = "the quick-return revision adds the CONTROL bit, the quick bit of the op in P2 and the port flop of ts_req_quick, each on a clk leaf and a scan chain, and removes the gates of the group insert and link cones that the patched cones replace"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/wqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after the floorplan, the ECO's new flop joins one of them, and the RTL ties scan_out low"

# register port, request into the core and acknowledge back
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_req"]
reason = "four-phase request, held until the synchronised acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_ack"]
reason = "four-phase acknowledge, held until the synchronised request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bridge_write", "u_reg_bridge.bridge_addr", "u_reg_bridge.bridge_wdata"]
reason = "held by the bridge while the request is high, and taken by the core only on the cycle that the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_rdata"]
reason = "the core's read-data register has no reset and holds until the synchronised request falls, and the bridge samples it only after the synchronised acknowledge"

# resets, each synchronised in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous to both clocks, synchronised to clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset, asynchronous to both clocks, synchronised to reg_clk"
