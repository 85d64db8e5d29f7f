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
# eco_removed.txt, and the completion lane's operation registers in P2, which
# the stage renames one bit up. New cells are not placement changes and need
# no entry.
[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "u_csr.quick_enable*", "u_issue.p2_quick*", "u_ts_port.g_quick.capture_quick*",
  # swept gates, written by scripts/eco_frozen.py from the ECO stage's eco_removed.txt
  "_085247_", "_108300_", "_115146_", "_119120_", "_122185_", "_124531_",
  "_125832_", "_125838_", "_126307_", "_126957_", "_126959_", "_127353_",
  "_127359_", "_127360_", "_127433_", "_129186_", "_129187_", "_129188_",
  "_129198_", "_129199_", "_129200_", "_130432_", "_130433_", "_130434_",
  "_131586_", "_131587_", "_131588_", "_131589_", "_131642_", "_131645_",
  "_132624_", "_132625_", "rebuffer10314", "rebuffer10315", "rebuffer10316", "rebuffer10317",
  "rebuffer10319", "rebuffer10320", "rebuffer10321", "rebuffer10322", "rebuffer10324", "rebuffer10325",
  "rebuffer10326", "rebuffer10328", "rebuffer10367", "rebuffer10368", "rebuffer10406", "rebuffer10407",
  "rebuffer10415", "rebuffer12759", "rebuffer12760", "rebuffer12764", "rebuffer13313", "rebuffer14144",
  "rebuffer14145", "rebuffer14146", "rebuffer14160", "rebuffer14178", "rebuffer14688", "rebuffer14699",
  "rebuffer1509", "rebuffer1514", "rebuffer1529", "rebuffer1530", "rebuffer1531", "rebuffer15523",
  "rebuffer1563", "rebuffer1564", "rebuffer1568", "rebuffer1569", "rebuffer1593", "rebuffer1594",
  "rebuffer15984", "rebuffer16017", "rebuffer19146", "rebuffer19147", "rebuffer19322", "rebuffer19361",
  "rebuffer19365", "rebuffer23329", "rebuffer23330", "rebuffer23331", "rebuffer23938", "rebuffer23939",
  "rebuffer23940", "rebuffer23941", "rebuffer23942", "rebuffer23966", "rebuffer23968", "rebuffer23970",
  "rebuffer23971", "rebuffer23972", "rebuffer23973", "rebuffer23988", "rebuffer26521", "rebuffer26522",
  "rebuffer28921", "rebuffer28922", "rebuffer28924", "rebuffer28928", "rebuffer31877", "rebuffer35937",
  "rebuffer36141", "rebuffer36144", "rebuffer36145", "rebuffer36146", "rebuffer36147", "rebuffer36148",
  "rebuffer36149", "rebuffer36150", "rebuffer36151", "rebuffer36152", "rebuffer36153", "rebuffer36154",
  "rebuffer36155", "rebuffer36179", "rebuffer36182", "rebuffer36183", "rebuffer36184", "rebuffer36197",
  "rebuffer36198", "rebuffer6987", "rebuffer7124", "rebuffer7125", "rebuffer7126", "rebuffer7127",
  "rebuffer7138", "rebuffer7139", "rebuffer7140", "rebuffer7141", "rebuffer7244", "rebuffer7354",
  "rebuffer7396", "rebuffer7397", "remap17770", "remap25111", "remap25112", "remap25233",
  "remap25234", "remap25235", "remap25248", "remap25250", "remap27612", "remap27613",
  "remap27929",
  # end of swept gates
]
reason = "the quick-return revision adds the CONTROL bit, the quick bit of the port lane's op in P2 (u_issue.p2_quick) and the port flop of ts_req_quick, each on a clk leaf and a scan chain, and removes the gates that only the cones replaced by the patch read"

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
