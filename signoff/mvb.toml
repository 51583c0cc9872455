# Adzebill-MVB sign-off configuration
include = "signoff/mvb.limits.toml"
design = "design.json"
patience = 3

# The power and IR checks take the virus load by default. make signoff runs them a second time at the scan
# shift load with these set by -D. odb can point both at another database, such as one with a trial grid.
[vars]
load = "virus"
load_test = "workload"
power_mode = "func"
load_start = "virus_start_ns"
load_end = "virus_end_ns"
odb = "build/mvb/final.odb"

[files]
synth = "build/mvb/synth.v"
odb = "$odb"
gds = "build/mvb/final.gds"

# Hand-off views, committed by make handoff-views and built by make handoff
[[rebuilt]]
committed = "views/mvb.lef"
built = "build/mvb/handoff/mvb.lef"

[[rebuilt]]
committed = "views/mvb_*.lib"
built = "build/mvb/handoff/mvb_*.lib"

[[rebuilt]]
committed = "views/mvb_top.sdc"
built = "build/mvb/handoff/mvb_top.sdc"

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

# structure
[[allow]]
what = "constant_output"
names = ["hub_req_addr[0]", "hub_req_addr[1]", "hub_req_addr[2]", "hub_req_addr[3]", "hub_req_addr[4]"]
reason = "Hub addresses are 32-byte aligned, so the low five bits are always zero."

[[allow]]
what = "unread_input"
names = ["fetch_req_data[71]", "fetch_req_data[143]", "fetch_req_data[215]"]
reason = "Bit 71 of each lane's request is reserved."

[[allow]]
what = "unread_input"
names = ["mw_data[146]", "mw_data[147]", "mw_data[148]", "mw_data[149]", "mw_data[150]", "mw_data[151]", "mw_data[152]",
         "mw_data[153]", "mw_data[154]", "mw_data[155]", "mw_data[156]", "mw_data[157]", "mw_data[158]", "mw_data[159]"]
reason = "Bits 159:146 of a motion write beat are reserved."

[[allow]]
what = "unread_input"
names = ["hub_rsp_rdata[241]", "hub_rsp_rdata[242]", "hub_rsp_rdata[243]", "hub_rsp_rdata[244]", "hub_rsp_rdata[245]", "hub_rsp_rdata[246]", "hub_rsp_rdata[247]", "hub_rsp_rdata[248]", "hub_rsp_rdata[249]", "hub_rsp_rdata[250]", "hub_rsp_rdata[251]", "hub_rsp_rdata[252]", "hub_rsp_rdata[253]", "hub_rsp_rdata[254]", "hub_rsp_rdata[255]"]
reason = "A filled record gets its pos_hi and tag from the window it is written into, so bits 255:241 of a hub read beat are not read. Bits 127:113 reach a register that synthesis now keeps, so they no longer show as unread."

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through a two-flop synchronizer on its own clock."

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
to = ["u_core_reset.first", "u_core_reset.second", "u_port_reset.first", "u_port_reset.second", "u_csr_reset.first",
      "u_csr_reset.second"]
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

# deliberate faults: each must turn a passing item into a failing one
[[fault]]
patch = "tests/faults/bist_second_step.patch"
fails = "bench:run/test=bist"

[[fault]]
name = "bist_second_step_rtl"
patch = "tests/faults/bist_second_step.patch"
command = "make bist-rtl"
says = "bist-rtl: march_faults failed"
