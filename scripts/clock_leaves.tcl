# Where the spread of clk arrivals comes from: trunk, leaf drivers, long leaves and SRAM clocks
#
# LEAVES_ODB names the database. With LEAVES_SPEF the arrivals come from its parasitics, otherwise from the
# placement estimate. Each flop's arrival is split into the trunk's arrival at the input of the cell that drives
# its clock pin and the rest, which is that leaf driver's delay and its wire.

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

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
  if {[llength $times] == 0} { return "" }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

read_db $::env(LEAVES_ODB)
source flow/common.tcl
set ::clock_tree_built 1
read_sdc constraints/mvb_func.sdc
if {[info exists ::env(LEAVES_SPEF)]} {
  foreach corner $corners { read_spef -corner $corner $::env(LEAVES_SPEF) }
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf drivers
# A leaf is the net on a flop's clock pin, and its driver is a clock gate, a leaf buffer or a tree buffer.
set leaves [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} { continue }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  dict lappend leaves [$net getName] $pin
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^ICG} $master]} { return [expr {[string match *_clone_* $name] ? "clone" : "gate"}] }
  if {[string match clock_leaf_* $name]} { return "leaf buffer" }
  return "tree buffer"
}

set rows {}
foreach corner {SS FF} {
  dict for {name pins} $leaves {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { continue }
    set input [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set trunk [clk_arrival [get_pins "[$driver getName]/$input"] $corner]
    set arrivals [lmap pin $pins {clk_arrival $pin $corner}]
    if {$trunk eq "" || "" in $arrivals} { continue }
    lassign [$driver getLocation] x y
    lappend rows [list $corner $name [kind_of $driver] [llength $pins] $trunk [mean $arrivals] \
      [spread $arrivals] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$driver getMaster] getName]]
  }
}

puts "clock_leaves: $::env(LEAVES_ODB), [expr {[info exists ::env(LEAVES_SPEF)] ? "extracted" : "placement estimate"}]"
foreach corner {SS FF} {
  set selected [lsearch -all -inline -index 0 $rows $corner]
  set flops {}
  foreach row $selected { lappend flops [lindex $row 5] }
  set trunks [lmap row $selected {lindex $row 4}]
  set leaf_delays [lmap row $selected {expr {[lindex $row 5] - [lindex $row 4]}}]
  set inside [lmap row $selected {lindex $row 6}]
  puts [format "%s: %d leaves, leaf mean arrivals %.1f to %.1f ps (spread %.1f), trunk at the drivers %.1f to %.1f ps (spread %.1f), driver and leaf wire %.1f to %.1f ps (spread %.1f), within a leaf up to %.1f ps" \
    $corner [llength $selected] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [spread $flops] \
    [tcl::mathfunc::min {*}$trunks] [tcl::mathfunc::max {*}$trunks] [spread $trunks] \
    [tcl::mathfunc::min {*}$leaf_delays] [tcl::mathfunc::max {*}$leaf_delays] [spread $leaf_delays] \
    [tcl::mathfunc::max {*}$inside]]
  puts [format "%s: leaf means at 1%%, 5%%, 50%%, 95%%, 99%%: %.1f %.1f %.1f %.1f %.1f ps" $corner \
    {*}[lmap fraction {0.01 0.05 0.5 0.95 0.99} {quantile $flops $fraction}]]
  foreach kind {clone gate {leaf buffer} {tree buffer}} {
    set group [lsearch -all -inline -index 2 $selected $kind]
    if {[llength $group] == 0} { continue }
    set means [lmap row $group {lindex $row 5}]
    set trunks [lmap row $group {lindex $row 4}]
    puts [format "%s:   %-12s %4d leaves, arrivals %.1f to %.1f ps, trunk %.1f to %.1f ps" $corner $kind \
      [llength $group] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
      [tcl::mathfunc::min {*}$trunks] [tcl::mathfunc::max {*}$trunks]]
  }
  set ordered [lsort -real -index 5 $selected]
  foreach {label group} [list earliest [lrange $ordered 0 4] latest [lreverse [lrange $ordered end-4 end]]] {
    foreach row $group {
      lassign $row - name kind count trunk arrival inside x y master
      puts [format "%s:   %-8s %-40s %-12s %-22s %3d flops at %6.1f %6.1f um, trunk %6.1f ps, leaf %6.1f ps, within %4.1f ps" \
        $corner $label $name $kind $master $count $x $y $trunk $arrival $inside]
    }
  }
}

# SRAM clocks against the flop mean
foreach corner {SS FF} {
  set flops [lmap row [lsearch -all -inline -index 0 $rows $corner] {lindex $row 5}]
  set flop_mean [mean $flops]
  set offsets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set arrival [clk_arrival [get_pins [$inst getName]/clk] $corner]
    if {$arrival ne ""} { lappend offsets [format "%s %.1f" [$inst getName] [expr {$arrival - $flop_mean}]] }
  }
  puts "$corner: SRAM clocks from the flop mean (ps): [join $offsets {, }]"
}
