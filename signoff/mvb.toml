# Adzebill-MVB sign-off configuration
include = "signoff/mvb.limits.toml"
design = "design.json"

[files]
synth = "build/mvb/synth.v"
odb = "build/mvb/final.odb"
gds = "build/mvb/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mvb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvb_shift.sdc"]

# window banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched after placement, and until then the RTL ties scan_out low."

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through a two-flop synchronizer on its own clock."

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
to = ["u_core_reset.first", "u_core_reset.second", "u_csr_reset.first", "u_csr_reset.second"]
modes = ["shift"]
reason = "While the chains shift, scan_mode holds the synchronized resets inactive, and the raw resets reach only their synchronizers."

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second", "u_csr_reset.second"]
reason = "The bridge takes a copy of each synchronized reset into the other domain through a two-flop synchronizer, and gates its handshake level with its own reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request_q", "u_csr_bridge.ack_q"]
reason = "The bridge's four-phase request and acknowledge levels cross through two-flop synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.write_hold", "u_csr_bridge.addr_hold", "u_csr_bridge.wdata_hold", "u_csr_bridge.rdata_hold"]
reason = "The held access and read data are loaded before their request or acknowledge level rises and stay stable until the synchronized level enables the capture."
