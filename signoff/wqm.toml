include = "signoff/wqm.limits.toml"
design = "design.json"

# the timing audit of the constraints goes port by port, twice, and takes
# close to two hours at 50,000 cells, against a stock time-out of one
patience = 3

[vars]
results = "build/flow/results/asap7/wqm/base"

[files]
synth = "build/synth/wqm.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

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
reason = "flops are swapped for scan flops and stitched into eight chains after the floorplan, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ts_req_quick"]
reason = "the quick-return bit is reserved in the base revision and read only by the quick-return revision"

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
