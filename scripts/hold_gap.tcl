# Hold slack of one routed database as each flow stage estimates it and as extraction gives it
#
# GAP_ODB is a routed database and GAP_SPEF its extraction. The placement estimate stands for the tree stage,
# the global-route estimate for the route stage's repair and the SPEF for the ECO stage and sign-off. For every
# endpoint within GAP_WINDOW ps of failing hold in any of them, at FF and SS, the script prints how much more
# slack each estimate reads than the extraction, over all endpoints and by class (scan hops, SRAM inputs,
# functional, output ports).

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
suppress_message GRT 704

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

# Hold slack in ps of every endpoint under window, by corner
proc endpoint_slacks {window} {
  set result [dict create]
  foreach corner {SS FF} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $window] {
      dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    dict set result $corner $slacks
  }
  return $result
}

read_db $::env(GAP_ODB)
source flow/common.tcl
set ::clock_tree_built 1
read_sdc constraints/mvb_func.sdc
set_propagated_clock [all_clocks]
set window [expr {[info exists ::env(GAP_WINDOW)] ? $::env(GAP_WINDOW) : 40.0}]

estimate_parasitics -placement
set estimates [dict create placement [endpoint_slacks $window]]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
dict set estimates groute [endpoint_slacks $window]

foreach corner $corners { read_spef -corner $corner $::env(GAP_SPEF) }
set routed [endpoint_slacks [expr {$window + 30.0}]]

puts "hold_gap: $::env(GAP_ODB) with $::env(GAP_SPEF), endpoints within $window ps"
puts [format "%-9s %-6s %-5s %9s %9s %9s %9s %9s %9s" estimate corner class endpoints "mean" "5%" "50%" "95%" "worst"]
# Endpoint class: a scan hop ends on a flop's SI pin, an SRAM input on a macro pin, an output on a port, and the
# rest are functional.
proc endpoint_class {endpoint} {
  if {[regexp {/SI$} $endpoint]} { return scan }
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} { return port }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} { return sram }
  return func
}

foreach stage {placement groute} {
  foreach corner {SS FF} {
    set gaps [dict create all {} scan {} sram {} func {} port {}]
    dict for {endpoint slack} [dict get $estimates $stage $corner] {
      if {[dict exists $routed $corner $endpoint]} {
        set gap [expr {$slack - [dict get $routed $corner $endpoint]}]
        dict lappend gaps all $gap
        dict lappend gaps [endpoint_class $endpoint] $gap
      }
    }
    if {[llength [dict get $gaps all]] == 0} {
      puts "FAIL hold_gap: no endpoint of the $stage estimate at $corner is timed on the extraction"
      exit 1
    }
    foreach class {all scan sram func port} {
      set values [dict get $gaps $class]
      if {[llength $values] == 0} {
        puts [format "%-9s %-6s %-5s %9d" $stage $corner $class 0]
        continue
      }
      puts [format "%-9s %-6s %-5s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $stage $corner $class [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [quantile $values 0.05] [quantile $values 0.5] \
        [quantile $values 0.95] [tcl::mathfunc::max {*}$values]]
    }
  }
}
foreach corner {SS FF} {
  puts [format "extracted %-6s worst hold %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
}
