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
  "_096379_", "_096567_", "_105511_", "_119143_", "_122181_", "_122999_",
  "_125085_", "_132202_", "_132209_", "_132210_", "_132211_", "_132212_",
  "_132213_", "_132214_", "_132242_", "_132243_", "_132244_", "_132245_",
  "_132246_", "_132247_", "_132252_", "_132253_", "_132254_", "_132255_",
  "_132264_", "_133998_", "_133999_", "load_slew14998", "rebuffer12184", "rebuffer12265",
  "rebuffer12267", "rebuffer12275", "rebuffer12278", "rebuffer12301", "rebuffer13699", "rebuffer13705",
  "rebuffer14133", "rebuffer14585", "rebuffer14587", "rebuffer15170", "rebuffer1619", "rebuffer1629",
  "rebuffer16353", "rebuffer16375", "rebuffer16376", "rebuffer16380", "rebuffer16401", "rebuffer16427",
  "rebuffer1643", "rebuffer1650", "rebuffer1694", "rebuffer1725", "rebuffer18651", "rebuffer20681",
  "rebuffer26986", "rebuffer26989", "rebuffer26990", "rebuffer26991", "rebuffer26992", "rebuffer27007",
  "rebuffer27008", "rebuffer27012", "rebuffer27021", "rebuffer27025", "rebuffer27026", "rebuffer27027",
  "rebuffer27028", "rebuffer27034", "rebuffer28783", "rebuffer28904", "rebuffer28914", "rebuffer36978",
  "rebuffer36979", "rebuffer36980", "rebuffer36981", "rebuffer36982", "rebuffer36983", "rebuffer36988",
  "rebuffer36989", "rebuffer36994", "rebuffer36995", "rebuffer36996", "rebuffer36997", "rebuffer36998",
  "rebuffer37001", "rebuffer37002", "rebuffer37003", "rebuffer37004", "rebuffer37005", "rebuffer39678",
  "rebuffer39679", "rebuffer39682", "rebuffer39683", "rebuffer39684", "rebuffer39685", "rebuffer6084",
  "rebuffer6085", "rebuffer6123", "rebuffer6263", "rebuffer6265", "rebuffer6266", "rebuffer6269",
  "rebuffer6273", "rebuffer6274", "rebuffer6276", "rebuffer6279", "rebuffer6281", "rebuffer6304",
  "rebuffer6305", "rebuffer6337", "rebuffer6517", "rebuffer6518", "rebuffer6519", "rebuffer6522",
  "rebuffer6587", "rebuffer6588", "rebuffer6591", "rebuffer8403", "rebuffer8416", "remap17603",
  "remap17651", "remap27832", "remap27833", "remap27968", "remap27969", "remap27970",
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
