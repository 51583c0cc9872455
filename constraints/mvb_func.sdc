# mvb functional mode, also read by the implementation flow (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name csr_clk -period 5000 [get_ports csr_clk]
set_clock_uncertainty -setup 150 [get_clocks csr_clk]
set_clock_uncertainty -hold 8 [get_clocks csr_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The window macros come with a typical view only, so they get twice the usual derate. Their setup and hold
# checks are timing checks, not cell delays, so they get their own 10% guard: both grow by a tenth.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# scan_mode is static low in functional operation. The flow holds it low too, because it only bypasses the
# reset synchronizers and would otherwise bring its port budget onto every reset path.
set_case_analysis 0 [get_ports scan_mode]

# Sign-off holds scan_en at its functional value. The flow leaves it free, so that hold repair also
# sees the scan shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is static low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# core clock interfaces
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 350 [get_ports {fetch_req_valid* fetch_req_data* fetch_rsp_ready*}]
set_input_delay {*}$core -min 0 [get_ports {fetch_req_valid* fetch_req_data* fetch_rsp_ready*}]
set_output_delay {*}$core -max 350 [get_ports {fetch_req_ready* fetch_rsp_valid* fetch_rsp_data*}]
set_output_delay {*}$core -min 0 [get_ports {fetch_req_ready* fetch_rsp_valid* fetch_rsp_data*}]

set_input_delay {*}$core -max 400 [get_ports {mw_valid mw_data*}]
set_input_delay {*}$core -min 0 [get_ports {mw_valid mw_data*}]
set_output_delay {*}$core -max 400 [get_ports mw_ready]
set_output_delay {*}$core -min 0 [get_ports mw_ready]

set_input_delay {*}$core -max 550 [get_ports {hub_req_ready hub_rsp_valid hub_rsp_rdata*}]
set_input_delay {*}$core -min 0 [get_ports {hub_req_ready hub_rsp_valid hub_rsp_rdata*}]
set_output_delay {*}$core -max 550 [get_ports {hub_req_valid hub_req_write hub_req_addr* hub_req_wdata* hub_rsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {hub_req_valid hub_req_write hub_req_addr* hub_req_wdata* hub_rsp_ready}]

# register port
set register [at_mean_arrival csr_clk]

set_input_delay {*}$register -max 2000 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$register -max 2000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {csr_ack csr_rdata*}]

# test ports, 30% of their clock (chains 0 to 15 on clk, chain 16 on csr_clk)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core -max 300 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set_input_delay {*}$register -max 1500 [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max 1500 [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[16]}]

# The register bridge passes its request and acknowledge levels and both reset copies through two-flop
# synchronizers, and the held access and read data are sampled only after the level arrives. Bound every
# path between the clocks to 1 ns of data delay instead of cutting it, and drop the hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# Both resets are asserted asynchronously and released through their synchronizers, so they get the same
# 1 ns bound and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
