# Global route of mvb and timing repair against it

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
file delete -force $reports/7_groute_congestion_repair.rpt $reports/7_groute_congestion_final.rpt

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
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
# Hold is repaired against the placement estimate. Against the global route each hold buffer reroutes its nets
# before the next is placed, and the repair spent over 40 minutes in its first iteration with or without the hold
# cells (groute-1, groute-2). On release 1.3's routed database the two estimates read hold within 1 ps of each
# other at the median (hold_gap), and the timing below is read on the global route again.
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalized, then routed again in full, because the global router's incremental mode does not know the nets of
# the hold buffers placed on the placement estimate, and detailed placement crashed in its callback (groute-3).
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/7_groute_congestion_repair.rpt -verbose

# Hold touch-up against the global route, down to the ECO stage's target, for the few endpoints that the second
# route moved (groute-4 read 9.8 ps at FF after repairing to 17 ps on the placement estimate). Few buffers go in,
# so rerouting their nets one by one stays short.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_target
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion_final.rpt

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

# Overflow
# The global router stops with an error while overflow remains, so the congestion report exists only when
# it holds markers.
set overflow 0
foreach report {7_groute_congestion_repair.rpt 7_groute_congestion_final.rpt} {
  if {![file exists $reports/$report]} { continue }
  set channel [open $reports/$report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {violation} $line]} { incr overflow }
  }
  close $channel
}
set channel [open $reports/7_groute_timing.rpt a]
puts $channel "overflow $overflow"
close $channel

report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/7_groute_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/7_groute_hold.rpt

write_guides $build/7_route.guide
write_db $build/7_groute.odb

