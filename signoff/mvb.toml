# Adzebill-MVB sign-off configuration
include = "signoff/mvb.limits.toml"
design = "design.json"
patience = 3

# The power and IR checks take the virus load by default. make signoff runs them a second time at the scan
# shift load with these set by -D.
[vars]
load = "virus"
load_test = "workload"
power_mode = "func"
load_start = "virus_start_ns"
load_end = "virus_end_ns"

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
to = ["u_core_reset.first", "u_core_reset.second", "u_port_reset.first", "u_port_reset.second", "u_csr_reset.first", "u_csr_reset.second"]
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

# Supply bumps on a 50 um array from (25, 25) um, VDD and VSS alternating. Each bump feeds the M9 straps
# of its net under its 16 um pad at three points a strap.
[power]
mode = "$power_mode"
workload = "test=$load_test +load=$load"
from_ns = "$load_start"
to_ns = "$load_end"
sources.VDD = [
  ["M9", 28.160, 19.000],
  ["M9", 28.160, 25.000],
  ["M9", 28.160, 31.000],
  ["M9", 18.160, 19.000],
  ["M9", 18.160, 25.000],
  ["M9", 18.160, 31.000],
  ["M9", 28.160, 119.000],
  ["M9", 28.160, 125.000],
  ["M9", 28.160, 131.000],
  ["M9", 18.160, 119.000],
  ["M9", 18.160, 125.000],
  ["M9", 18.160, 131.000],
  ["M9", 28.160, 219.000],
  ["M9", 28.160, 225.000],
  ["M9", 28.160, 231.000],
  ["M9", 18.160, 219.000],
  ["M9", 18.160, 225.000],
  ["M9", 18.160, 231.000],
  ["M9", 78.160, 69.000],
  ["M9", 78.160, 75.000],
  ["M9", 78.160, 81.000],
  ["M9", 68.160, 69.000],
  ["M9", 68.160, 75.000],
  ["M9", 68.160, 81.000],
  ["M9", 78.160, 169.000],
  ["M9", 78.160, 175.000],
  ["M9", 78.160, 181.000],
  ["M9", 68.160, 169.000],
  ["M9", 68.160, 175.000],
  ["M9", 68.160, 181.000],
  ["M9", 78.160, 269.000],
  ["M9", 78.160, 275.000],
  ["M9", 78.160, 281.000],
  ["M9", 68.160, 269.000],
  ["M9", 68.160, 275.000],
  ["M9", 68.160, 281.000],
  ["M9", 128.160, 19.000],
  ["M9", 128.160, 25.000],
  ["M9", 128.160, 31.000],
  ["M9", 118.160, 19.000],
  ["M9", 118.160, 25.000],
  ["M9", 118.160, 31.000],
  ["M9", 128.160, 119.000],
  ["M9", 128.160, 125.000],
  ["M9", 128.160, 131.000],
  ["M9", 118.160, 119.000],
  ["M9", 118.160, 125.000],
  ["M9", 118.160, 131.000],
  ["M9", 128.160, 219.000],
  ["M9", 128.160, 225.000],
  ["M9", 128.160, 231.000],
  ["M9", 118.160, 219.000],
  ["M9", 118.160, 225.000],
  ["M9", 118.160, 231.000],
]
sources.VSS = [
  ["M9", 23.160, 69.000],
  ["M9", 23.160, 75.000],
  ["M9", 23.160, 81.000],
  ["M9", 23.160, 169.000],
  ["M9", 23.160, 175.000],
  ["M9", 23.160, 181.000],
  ["M9", 23.160, 269.000],
  ["M9", 23.160, 275.000],
  ["M9", 23.160, 281.000],
  ["M9", 73.160, 19.000],
  ["M9", 73.160, 25.000],
  ["M9", 73.160, 31.000],
  ["M9", 73.160, 119.000],
  ["M9", 73.160, 125.000],
  ["M9", 73.160, 131.000],
  ["M9", 73.160, 219.000],
  ["M9", 73.160, 225.000],
  ["M9", 73.160, 231.000],
  ["M9", 123.160, 69.000],
  ["M9", 123.160, 75.000],
  ["M9", 123.160, 81.000],
  ["M9", 123.160, 169.000],
  ["M9", 123.160, 175.000],
  ["M9", 123.160, 181.000],
  ["M9", 123.160, 269.000],
  ["M9", 123.160, 275.000],
  ["M9", 123.160, 281.000],
]
