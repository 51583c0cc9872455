# Repair and detailed placement of mvb, with the placement reports and picture

source flow/config.tcl
read_db $build_dir/4_gpl.odb
suppress_message STA 1111
suppress_message STA 1140
source flow/common.tcl
read_sdc $::env(PNR_SDC)

set_routing_layers -signal M2-M7 -clock M2-M7

# Repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
tee -quiet -variable placement_log {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_log]} {
  puts $placement_log
  error "place_detail: check_placement found violations"
}

write_db $build_dir/4_dpl.odb

# Reports
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports

tee -file $reports/4_place_timing.rpt {report_wns -digits 1}
tee -file $reports/4_place_timing.rpt -append {report_tns -digits 1}
tee -file $reports/4_place_timing.rpt -append {report_worst_slack -min -digits 1}
tee -file $reports/4_place_timing.rpt -append {report_check_types -max_slew -max_capacitance -violators}
tee -file $reports/4_place_area.rpt {report_design_area}
tee -file $reports/4_place_area.rpt -append {report_cell_usage -verbose}
tee -quiet -file $reports/4_place_paths.rpt \
  {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}

# Worst setup paths, one line each with the unit at either end, and the failing endpoints per unit
proc unit_of {pin} {
  set name [string map {\\ {}} $pin]
  if {![regexp {/} $name]} { return port }
  if {[regexp {^(g_\w+\[\d+\])\.} $name -> unit]} { return $unit }
  if {[regexp {^([^./]+)\.} $name -> unit]} { return $unit }
  return top
}

set paths [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack]
set paths [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths]
set table [open $reports/4_place_worst.rpt w]
puts $table [format "%9s  %-13s %-13s %s" "slack ps" "from unit" "to unit" "startpoint -> endpoint"]
foreach path [lrange $paths 0 9] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table [format "%9.1f  %-13s %-13s %s -> %s" [get_property $path slack] \
    [unit_of $start] [unit_of $end] $start $end]
}

set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [unit_of [get_full_name [get_property $path endpoint]]]
  dict incr failing $unit
}
puts $table "\nfailing endpoints by unit"
foreach unit [lsort [dict keys $failing]] {
  puts $table [format "  %-13s %6d" $unit [dict get $failing $unit]]
}
close $table
puts [exec cat $reports/4_place_worst.rpt]

# Layout picture without the supply nets, saved from an offscreen view
set picture $build_dir/4_place.png
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Misc/Instances/Names" visible false} \
  "save_image -width 1200 $picture" \
  exit] "; "] false
