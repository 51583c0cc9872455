# Hold slack of one database on the placement estimate, counted in 1 ps bins by endpoint class
#
# HIST_ODB is a database from the tree stage or later. Every endpoint within HIST_WINDOW ps (25 unless given) of
# failing hold at FF and SS is counted in the bin of its slack rounded down: scan hops end on a flop's SI pin, the
# rest are counted as other. The figures show how many endpoints a hold margin of each size would take in.

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

if {![info exists ::env(HIST_ODB)]} {
  puts "FAIL hold_histogram: HIST_ODB is not set"
  exit 1
}
read_db $::env(HIST_ODB)
source flow/common.tcl
set ::clock_tree_built 1
read_sdc constraints/mvb_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set window [expr {[info exists ::env(HIST_WINDOW)] ? $::env(HIST_WINDOW) : 25.0}]

puts "hold_histogram: $::env(HIST_ODB), placement estimate, endpoints within $window ps"
puts [format "%-6s %-6s %6s %9s" corner class bin endpoints]
foreach corner {FF SS} {
  set bins [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200000 -endpoint_path_count 1 \
      -slack_max $window] {
    set class [expr {[regexp {/SI$} [get_full_name [get_property $path endpoint]]] ? "scan" : "other"}]
    dict incr bins [list $class [expr {int(floor([get_property $path slack]))}]]
  }
  foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $bins]]] {
    puts [format "%-6s %-6s %6d %9d" $corner {*}$key [dict get $bins $key]]
  }
}
