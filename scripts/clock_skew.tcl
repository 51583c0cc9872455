# Clock skew of clk over its flops and SRAM macros, on the final database with its extracted parasitics

set limit 80.0
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# Mean of the early and late rise arrival at a pin, in ps, for clk at one corner
proc clk_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} { error "no clk arrival at [get_full_name $pin] at $corner" }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

if {[catch {
  set odb [expr {[info exists ::env(BACKEND_ODB)] ? $::env(BACKEND_ODB) : "build/mvb/final.odb"}]
  set spef [expr {[info exists ::env(BACKEND_SPEF)] ? $::env(BACKEND_SPEF) : "build/mvb/final.spef"}]
  set sdc [expr {[info exists ::env(BACKEND_SDC)] ? $::env(BACKEND_SDC) : "constraints/mvb_func.sdc"}]
  read_db $odb
  source flow/common.tcl
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  sta::worst_slack_cmd max

  # Sinks of clk: flop clock pins and the SRAM clock pins
  set flop_pins {}
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [get_pins [$inst getName]/clk]
    }
  }
  foreach pin [all_registers -clock_pins -clock clk] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend flop_pins $pin }
  }
  if {[llength $flop_pins] == 0 || [llength $macro_pins] == 0} {
    error "found [llength $flop_pins] flop and [llength $macro_pins] macro clock pins on clk"
  }

  set results {}
  foreach corner $corners {
    set flops [lmap pin $flop_pins {clk_arrival $pin $corner}]
    set macros [lmap pin $macro_pins {clk_arrival $pin $corner}]
    set flop_mean [mean $flops]
    set offsets [lmap arrival $macros {expr {$arrival - $flop_mean}}]
    dict set results $corner [list [spread [concat $flops $macros]] [spread $flops] $flop_mean \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }

  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { incr hold_buffers }
  }
} message]} {
  puts "FAIL clock_skew: cannot run: $message"
  exit 1
}

puts [format "clock_skew: %d flop and %d macro clock pins on clk, %d hold buffers" \
  [llength $flop_pins] [llength $macro_pins] $hold_buffers]
puts [format "%-6s %10s %10s %12s %20s" corner "skew ps" "flops ps" "flop mean ps" "macro offset ps"]
set worst 0.0
dict for {corner figures} $results {
  lassign $figures skew flop_skew flop_mean low high
  puts [format "%-6s %10.1f %10.1f %12.1f %9.1f to %7.1f" $corner $skew $flop_skew $flop_mean $low $high]
  set worst [expr {max($worst, $skew)}]
}
if {$worst > $limit} {
  puts [format "FAIL clock_skew: skew over all clk sinks is %.1f ps, above the specification's %.0f ps" $worst $limit]
  exit 1
}
puts [format "PASS clock_skew: skew over all clk sinks is %.1f ps, within the specification's %.0f ps" $worst $limit]
exit 0
