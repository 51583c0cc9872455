# mvb scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 300 [get_clocks csr_clk]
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

# scan_mode holds both synchronized resets inactive while the chains shift
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# Every port gets 30% of its clock in shift, chain 16 and the register port on csr_clk, the rest on clk.
set core [at_mean_arrival clk]
set register [at_mean_arrival csr_clk]

set core_inputs {fetch_req_valid* fetch_req_data* fetch_rsp_ready* mw_valid mw_data* hub_req_ready hub_rsp_valid
                 hub_rsp_rdata* scan_mode scan_en}
set core_outputs {fetch_req_ready* fetch_rsp_valid* fetch_rsp_data* mw_ready hub_req_valid hub_req_write hub_req_addr*
                  hub_req_wdata* hub_rsp_ready}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata* scan_in[16]}]
set register_outputs [get_ports {csr_ack csr_rdata* scan_out[16]}]

set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# The bridge crossings keep the functional bound of 1 ns of data delay, with no hold check, so that
# the synchronizers see the same paths in both modes.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# With the synchronized resets held inactive, the raw resets reach only their synchronizers. They keep the same bound.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
