# Clock tree of mvb and timing repair at both corners

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set build $::env(BACKEND_BUILD)
read_db $build/5_stitch.odb
source flow/common.tcl
read_sdc $::env(BACKEND_SDC)

set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}


# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well away from the flops, so
# their clock pins are taken off clk here and hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net == "NULL" || [$block findBTerm clk] ni [$net getBTerms]} {
    error "cts: the clock pin of [$inst getName] is not on the clk port net"
  }
  $iterm disconnect
  lappend sram_pins $iterm
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off clk"

# Clock gate split
# A gate's enable loses the delay from the gate's clock pin to its flops. Gates with more than about two dozen
# flops are cloned, one clone for each local group of flops, so that every gate drives its flops directly.
# A group is also split while its flops spread over more than gate_span (half perimeter of their box): clean-1
# kept a gate of 17 flops spread over 98.9 um whole, and even as ICGx5 it gave 94 ps of slew at TT (limit 60)
# at a flop 84 um from it. A group split for its spread is cut at the middle of its box's longer side, so that a
# few flops far from the rest get a clone of their own.
set gate_limit 24
set gate_span 40.0
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]

proc split_sinks {sinks limit {span 0}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spread [expr {$span > 0 && $width + $height > $span}]
  if {[llength $sinks] <= $limit && !$spread} { return [list $sinks] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  if {[llength $sinks] > $limit} {
    set half [expr {[llength $sorted] / 2}]
  } else {
    set values [expr {$index == 1 ? $xs : $ys}]
    set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
    set half 0
    while {[lindex $sorted $half $index] <= $middle} { incr half }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_sinks [lrange $sorted $half end] $limit $span]]
}

set gates [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[regexp {^ICGx} [[$inst getMaster] getName]] ? $inst : ""}}] .]
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [center [$iterm getBBox]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks $gate_limit [expr {$gate_span * [$block getDbUnitsPerMicron]}]]
  $gate swapMaster $gate_master
  set number 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set place [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    if {$number == 0} {
      $gate setLocation {*}$place
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$number"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$number"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation {*}$place
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr number
  }
}
puts "cts: [llength $gates] clock gates, $clones clones added, at most $gate_limit flops a gate over at most $gate_span um"

# Ungated leaves
# Flops straight on clk get leaf buffers of their own in groups as large as a gate's, so that every flop sits one
# driver below the trunk, whether that driver is a clone or a buffer. The trunk then ends at the same level
# everywhere and the gates' enables lose only one driver delay.
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set clock_net [[$block findBTerm clk] getNet]
set free {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getMaster] == $gate_master} { continue }
  lassign [center [$iterm getBBox]] x y
  lappend free [list $iterm $x $y]
}
set leaves 0
foreach group [split_sinks $free $gate_limit [expr {$gate_span * [$block getDbUnitsPerMicron]}]] {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_$leaves"]
  set net [odb::dbNet_create $block "clock_leaf_$leaves"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  incr leaves
}
puts "cts: [llength $free] ungated flops on $leaves leaf buffers"

# Enables that now fan out to several clones are buffered, and the clones and leaves are legalized.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# Trunk
# Only clk and csr_clk are built. On clk the clones and leaf buffers are the trunk's sinks, and their own nets
# stay as placed.
clock_tree_synthesis -clk_nets [list [$clock_net getName] [[[$block findBTerm csr_clk] getNet] getName]] \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -no_insertion_delay -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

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
  if {[llength $times] == 0} { return "" }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Leaf driver sizes
# The trunk's arrivals at the clones and leaf buffers still spread by about 50 ps, so each of them takes the
# size that brings its flops closest to one common arrival. Each size is first tried on every driver at once,
# since a driver's size hardly moves the trunk above it, and then each driver tries one size either side of
# its choice with its neighbours at theirs.
# No driver goes below the smallest size whose worst slew at its flops stays within leaf_slew_limit at SS.
# The specification's clock slew limit is 60 ps at TT, and sign-off read TT at 0.70 of the flow's routed SS slew
# on clean-2's worst leaf (60.7 against 86.7 ps, ICGx2_ASAP7_75t_SL with 16 flops). Routing added 7.4 ps at SS to
# that leaf's placement estimate of 79.3 ps, so 72 ps here gives about 56 ps at TT.
set leaf_slew_limit 72.0
set floor [dict create]
set leaf_sizes {
  ICG {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
       ICGx5_ASAP7_75t_SL}
  BUF {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
       BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
}
set drivers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICGx} $name]} {
    set kind ICG
    set output GCLK
  } elseif {[regexp {^clock_leaf_\d+$} [$inst getName]]} {
    set kind BUF
    set output Y
  } else {
    continue
  }
  set sample ""
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sample [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
  if {$sample ne ""} {
    set loads {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lappend drivers [list $inst $kind $sample $loads]
  }
}

# Worst slew in ps over a driver's loads, at the slowest corner
proc load_slew {loads} {
  return [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
}

proc size_drivers {choice} {
  global drivers leaf_sizes floor
  foreach driver $drivers {
    lassign $driver inst kind
    set sizes [dict get $leaf_sizes $kind]
    set low [expr {[dict exists $floor [$inst getName]] ? [dict get $floor [$inst getName]] : 0}]
    set index [expr {max($low, min([llength $sizes] - 1, [{*}$choice $inst [llength $sizes]]))}]
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [lmap driver $drivers {list [clk_late_arrival [lindex $driver 2] SS] [load_slew [lindex $driver 3]]}]
}

proc clk_late_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
      set latest [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  return $latest
}

set trials {}
set slews {}
set count [tcl::mathfunc::max {*}[lmap {kind sizes} $leaf_sizes {llength $sizes}]]
for {set size 0} {$size < $count} {incr size} {
  foreach driver $drivers result [size_drivers [list apply {{size inst count} {expr {$size}}} $size]] {
    set name [[lindex $driver 0] getName]
    set sizes [llength [dict get $leaf_sizes [lindex $driver 1]]]
    if {$size < $sizes} {
      dict lappend trials $name [lindex $result 0]
      dict lappend slews $name [lindex $result 1]
    }
  }
}

# The smallest size within the slew limit, or the largest there is; arrivals of smaller sizes take no part
set over 0
dict for {name values} $slews {
  set low [expr {[llength $values] - 1}]
  foreach value $values index [lsearch -all $values *] {
    if {$value <= $leaf_slew_limit} {
      set low $index
      break
    }
  }
  if {[lindex $values $low] > $leaf_slew_limit} { incr over }
  dict set floor $name $low
  dict set trials $name [lrange [dict get $trials $name] $low end]
}
puts "cts: $over leaf drivers over $leaf_slew_limit ps at SS even at their largest size"

# The common arrival is the one that leaves the smallest worst miss.
proc best_target {trials} {
  set values [concat {*}[dict values $trials]]
  set target ""
  for {set arrival [expr {floor([tcl::mathfunc::min {*}$values])}]} {$arrival <= [tcl::mathfunc::max {*}$values]} \
      {set arrival [expr {$arrival + 1.0}]} {
    set worst 0.0
    dict for {name arrivals} $trials {
      set worst [expr {max($worst, [tcl::mathfunc::min {*}[lmap value $arrivals {expr {abs($value - $arrival)}}]])}]
    }
    if {$target eq "" || $worst < [lindex $target 1]} { set target [list $arrival $worst] }
  }
  return $target
}

proc nearest {arrivals target} {
  set misses [lmap value $arrivals {expr {abs($value - $target)}}]
  return [lsearch -exact $misses [tcl::mathfunc::min {*}$misses]]
}

lassign [best_target $trials] target miss
set chosen {}
dict for {name arrivals} $trials {
  set sizes [llength [dict get $leaf_sizes [expr {[regexp {^clock_leaf_} $name] ? "BUF" : "ICG"}]]]
  dict set chosen $name [expr {min([dict get $floor $name] + [nearest $arrivals $target], $sizes - 1)}]
}
puts [format "cts: leaf drivers first sized for %.1f ps at SS, worst miss %.1f ps" $target $miss]

# One size either side
set local {}
foreach step {-1 0 1} {
  foreach driver $drivers result [size_drivers [list apply {{step inst count} {
      expr {[dict get $::chosen [$inst getName]] + $step}}} $step]] {
    dict lappend local [[lindex $driver 0] getName] [lindex $result 0]
  }
}
lassign [best_target $local] target miss
set histogram {}
foreach driver $drivers {
  lassign $driver inst kind
  set sizes [dict get $leaf_sizes $kind]
  set index [expr {max([dict get $floor [$inst getName]], min([llength $sizes] - 1,
    [dict get $chosen [$inst getName]] - 1 + [nearest [dict get $local [$inst getName]] $target]))}]
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
  dict incr histogram [lindex $sizes $index]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "cts: leaf drivers sized for %.1f ps at SS, worst miss %.1f ps" $target $miss]
dict for {master number} $histogram { puts "cts:   $number $master" }
set worst_slew [tcl::mathfunc::max {*}[lmap driver $drivers {load_slew [lindex $driver 3]}]]
puts [format "cts: worst leaf clock slew %.1f ps at SS (limit %.1f)" $worst_slew $leaf_slew_limit]

# Flop clock pins of clk, with the macros left out
set flop_pins {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend flop_pins $pin }
}

proc flop_arrivals {corner} {
  global flop_pins
  set arrivals {}
  foreach pin $flop_pins {
    set arrival [clk_arrival $pin $corner]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return $arrivals
}

proc flop_mean {corner} {
  set arrivals [flop_arrivals $corner]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Nets of the ungated register tree, from the port down to the clock gates and flops
set tree_nets {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set front $next
}

# Hanging the SRAMs
# Each macro clock pin gets its own buffer on a register tree net within 200 um, so that trunk nets one level
# above the leaves are in reach. The macro pin (25 fF)
# would otherwise slow every flop on that net. The offset from the mean flop arrival scales with the
# corner, so the target is 35 ps early on the average of SS and FF (about 45 and 25 ps).
# The buffer stands beside the macro's clock pin, just outside the halo, so that the long wire from the tree
# carries only the buffer's input. Placed at the tree net's end instead (final-3), it drove up to 200 um to
# the 25 fF pin: 53 ps of wire and 121 ps of slew at the pin at FF in sign-off, and the SRAM clock came late.
set means [dict create SS [flop_mean SS] FF [flop_mean FF]]
puts [format "cts: mean flop clock arrival %.1f ps at SS, %.1f ps at FF" [dict get $means SS] [dict get $means FF]]

proc sram_offset {pin} {
  global means
  set total 0.0
  dict for {corner mean} $means {
    set total [expr {$total + [clk_arrival $pin $corner] - $mean}]
  }
  return [expr {$total / [dict size $means]}]
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr {200 * $dbu}]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set number 0
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set pin_place [center [$iterm getBBox]]

  # Candidates ranked by their driver's arrival plus about 14 ps for the new buffer, and the wire from the net's
  # nearest sink to the SRAM pin (0.5 r c L squared, with 19 ohm and 0.2 fF a micron on M5)
  set candidates {}
  foreach net $tree_nets {
    set nearest ""
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        continue
      }
      set place [center [$other getBBox]]
      if {$nearest eq "" || [distance $pin_place $place] < [distance $pin_place $nearest]} { set nearest $place }
    }
    if {$driver eq "" || $nearest eq "" || [distance $pin_place $nearest] > $reach} { continue }
    set length [expr {[distance $pin_place $nearest] / double($dbu)}]
    set guess [expr {[sram_offset [get_pins [[$driver getInst] getName]/Y]] + 14.0 + 0.0019 * $length * $length}]
    lappend candidates [list $net $nearest [expr {abs($guess + 35.0)}]]
  }
  if {[llength $candidates] == 0} {
    error "cts: no net of the register tree lies within reach of [$inst getName]"
  }

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$number"]
  set output [odb::dbNet_create $block "sram_clock_$number"]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set macro_box [$inst getBBox]
  set gap [expr {round((2.16 + 0.3) * $dbu)}]
  if {[lindex $pin_place 0] - [$macro_box xMin] < [$macro_box xMax] - [lindex $pin_place 0]} {
    set buffer_x [expr {[$macro_box xMin] - $gap - [$sram_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $buffer_x [expr {[lindex $pin_place 1] - [$sram_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr number

  set best ""
  set sram_pin [get_pins [$inst getName]/clk]
  foreach candidate [lrange [lsort -real -index 2 $candidates] 0 2] {
    lassign $candidate net place
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set offset [sram_offset $sram_pin]
    if {$best eq "" || abs($offset + 35.0) < abs([lindex $best 2] + 35.0)} { set best [list $net $place $offset] }
    [$buffer findITerm A] disconnect
  }
  lassign $best net place offset
  [$buffer findITerm A] connect $net
  puts [format "cts: %s hung on %s, %.1f ps on average" [$inst getName] [$net getName] $offset]
}
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

foreach corner {SS FF} {
  set arrivals [flop_arrivals $corner]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offsets {}
  foreach iterm $sram_pins {
    lappend offsets [expr {[clk_arrival [get_pins [[$iterm getInst] getName]/clk] $corner] - $mean}]
  }
  puts [format "cts: %s flop mean %.1f ps, flop spread %.1f ps, SRAM offsets %.1f to %.1f ps" $corner $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Scan restitch by clock leaf
# A scan hop between flops on different leaves of the tree sees their skew as a hold miss with no logic to
# absorb it. Each chain keeps its flops, and they are reordered so that flops of one leaf net follow each
# other, the leaves in the order given below.
set listing [open $build/scan_chains.txt]
set chains {}
set members {}
foreach line [split [read $listing] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock]} {
    dict set chains $index $clock
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend members $index $name
  }
}
close $listing

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { return 1 }
  }
  return 0
}

set loose {}
set hops_before 0
set hops_after 0
set listing [open $build/scan_chains_cts.txt w]
puts $listing "# chain clock flops inverting, then the flops from scan_in to scan_out"
foreach index [lsort -integer [dict keys $chains]] {
  set clock [dict get $chains $index]
  set names [dict get $members $index]
  set flops [lmap name $names {$block findInst $name}]
  set entries {}
  set position 0
  set last_leaf ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $last_leaf} { incr hops_before }
    set last_leaf $leaf
    set falling [regexp {^SDFL} [[$flop getMaster] getName]]
    lappend entries [list $flop [expr {!$falling}] $leaf $position [center [$flop getBBox]]]
    incr position
  }

  # Leaves follow each other by distance: from the end of one leaf's run, the chain goes on to the
  # leaf whose first flop is nearest, so a change of leaf never jumps across the region.
  set ranks {}
  foreach edge {0 1} {
    set runs {}
    foreach entry [lsort -integer -index 3 $entries] {
      if {[lindex $entry 1] == $edge} { dict lappend runs [lindex $entry 2] [lindex $entry 4] }
    }
    if {[dict size $runs] == 0} { continue }
    set leaf [lindex [dict keys $runs] 0]
    while {1} {
      dict set ranks $leaf [dict size $ranks]
      set here [lindex [dict get $runs $leaf] end]
      set runs [dict remove $runs $leaf]
      if {[dict size $runs] == 0} { break }
      set best ""
      dict for {other places} $runs {
        set gap [distance $here [lindex $places 0]]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set leaf $other
        }
      }
    }
  }
  set entries [lmap entry $entries {lreplace $entry 2 2 [dict get $ranks [lindex $entry 2]]}]
  set entries [lsort -integer -index 3 $entries]
  set entries [lsort -integer -index 2 $entries]
  set entries [lsort -integer -index 1 $entries]

  set previous [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
  set last_leaf ""
  puts $listing "chain $index $clock [llength $entries] [expr {[llength $entries] % 2}]"
  foreach entry $entries {
    set flop [lindex $entry 0]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $last_leaf} { incr hops_after }
    set last_leaf $leaf
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      dict set loose $old 1
      $si connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
    puts $listing "  [$flop getName]"
  }
  set output [[$block findInst "scan_out_buffer_$index"] findITerm A]
  set old [$output getNet]
  if {$old ne $previous} {
    $output disconnect
    dict set loose $old 1
    $output connect $previous
  }
}
close $listing
puts "cts: scan chains restitched, leaf changes along the chains $hops_before before and $hops_after after"

# Buffers left on the old scan wires
# They go through the resizer, which keeps the timing graph in step and wants fresh parasitics after the
# new scan connections. Destroying them in the database here crashed the next repair_design.
set removed 0
set nets [lmap net [dict keys $loose] {$net getName}]
while {[llength $nets] > 0} {
  set names {}
  set next {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net == "NULL" || [has_loads $net]} { continue }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { continue }
    lappend names [[$driver getInst] getName]
    lappend next [[[[$driver getInst] findITerm A] getNet] getName]
  }
  if {[llength $names] == 0} { break }
  estimate_parasitics -placement
  remove_buffers {*}$names
  incr removed [llength $names]
  set nets [lsort -unique $next]
}
puts "cts: removed $removed buffers of the old scan wires"

# Scan enable tree
# scan_en reaches every flop and gate, so it gets a planned tree like the clock's: leaf buffers at the centre of
# each group of 32 loads, and groups of 16 of those above, up to the port. The resizer's own buffers go first.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_buffers {}
set front [list $scan_net]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend scan_buffers [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set front $next
}
if {[llength $scan_buffers] > 0} {
  estimate_parasitics -placement
  remove_buffers {*}$scan_buffers
}

set scan_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [center [$iterm getBBox]] x y
    lappend loads [list $iterm $x $y]
  }
}
set level 0
set scan_tree_buffers 0
foreach limit {32 16 16} {
  if {[llength $loads] <= $limit} { break }
  set next {}
  set number 0
  foreach group [split_sinks $loads $limit] {
    set name "scan_enable_${level}_$number"
    set buffer [odb::dbInst_create $block $scan_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $scan_net
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set place [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] {*}$place]
    incr number
  }
  puts "cts: scan_en level $level, $number buffers"
  incr scan_tree_buffers $number
  set loads $next
  incr level
}
global_connect
puts "cts: [llength $scan_buffers] resizer buffers on scan_en replaced by $scan_tree_buffers in $level levels"

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
estimate_parasitics -placement

# Timing repair
# scan_mode is held by case analysis, so the resizer would leave its long net to the reset synchronizers
# unbuffered. It is released for the electrical repair only.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

detailed_placement
tee -quiet -variable placement_log {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_log]} {
  puts $placement_log
  error "cts: check_placement found violations"
}

write_db $build/6_cts.odb

# Reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set summary [open $reports/6_cts_timing.rpt w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set line [format "%s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  puts "cts: $line"
  puts $summary $line
}
close $summary
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt
