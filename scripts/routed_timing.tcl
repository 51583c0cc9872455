# Worst setup and hold of a routed mvb database with its extraction, the SDC read after the SPEF
#
# ROUTED_ODB is a routed database and ROUTED_SPEF its extraction. The SDC's port budgets count from the register
# nearest the mean clock arrival, chosen as the SDC is read, so the SDC is read only after the parasitics. The
# script prints the worst setup and hold at SS and FF and the endpoints of the worst paths.

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

foreach name {ROUTED_ODB ROUTED_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL routed_timing: $name is not set or names no file"
    exit 1
  }
}
read_db $::env(ROUTED_ODB)
source flow/common.tcl
foreach corner {SS FF} { read_spef -corner $corner $::env(ROUTED_SPEF) }
set ::clock_tree_built 1
read_sdc constraints/mvb_func.sdc
set count [expr {[info exists ::env(ROUTED_PATHS)] ? $::env(ROUTED_PATHS) : 8}]

puts "routed_timing: $::env(ROUTED_ODB) with $::env(ROUTED_SPEF)"
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts [format "routed_timing: %s setup %.1f ps hold %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  foreach {side kind} {min hold max setup} {
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count $count -endpoint_path_count 1] {
      puts [format "routed_timing: %s %-5s %7.1f %s -> %s" $corner $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "routed_timing: port budget reference [lindex [split $key ,] 0] at [get_full_name $pin]"
}
