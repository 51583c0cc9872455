# Global and detailed routing of mvb

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set build $::env(BACKEND_BUILD)
read_db $build/6_cts.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)

set reports $build/reports
file mkdir $reports

# Layers
# Signals stay on M2 to M7, because M8 and M9 carry only the supply mesh and M1 holds the cell pins.
# The clock uses M4 to M7, as estimated.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair against the global route
# scan_mode is held by case analysis, so its net to the reset synchronizers is released for the electrical
# repair only.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
# Margins: signoff-3 read setup 2.5 ps and hold 2.5 ps worse than this repair's 0 and 10 ps (one setup
# endpoint, eight SRAM inputs), and the decoder top's flat timing reads a block's hold a few ps worse again.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion_repair.rpt

tee -quiet -variable placement_log {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_log]} {
  puts $placement_log
  error "route: check_placement found violations"
}

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so a violation here stops the run.
set antennas [check_antennas -report_file $reports/7_groute_antennas.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations after global route"
}

estimate_parasitics -global_routing
set summary [open $reports/7_groute_timing.rpt w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set line [format "%s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  puts "route: global route $line"
  puts $summary $line
}
close $summary

write_guides $build/7_route.guide
write_db $build/7_groute.odb

# Detailed routing takes about an hour here, so it starts only with setup at SS near met.
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR_PS)] ? $::env(ROUTE_SETUP_FLOOR_PS) : -50.0}]
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
if {$setup_wns < $setup_floor} {
  error [format "route: setup WNS at SS is %.1f ps after global route, too far off for detailed routing" $setup_wns]
}

# Detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -output_maze $build/7_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

set antennas [check_antennas -report_file $reports/7_route_antennas.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations after detailed route"
}
if {![design_is_routed]} {
  error "route: some nets are left unrouted"
}

write_db $build/7_route.odb
