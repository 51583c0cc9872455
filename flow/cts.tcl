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

# Bump reach
# The bumps lie on a 50 um array from (25, 25) um, and the grid is weakest north of its last row and east of its
# last column, where every IR hot spot of release 1.3 lay. Clock gates, their clones, leaf buffers and SRAM clock
# buffers switch at every edge and draw the most current of any cell, so each one that would stand beyond the
# array moves toward it, as far as the box of its sinks allows. An SRAM clock buffer may slide up to 10 um along
# its channel. It may slide 20 um: route-7's VDD hot spot at the virus load (12.55 mV, the block's worst) was
# sram_clock_buffer_4 at (131.9, 300.0) um, 17 um north of the bump reach, where a 10 um slide had left it.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set last_column 25.0
while {$last_column + 50.0 + 8.0 <= [$die xMax] / double($dbu)} { set last_column [expr {$last_column + 50.0}] }
set last_row 25.0
while {$last_row + 50.0 + 8.0 <= [$die yMax] / double($dbu)} { set last_row [expr {$last_row + 50.0}] }
set reach_x [expr {round(($last_column + 8.0) * $dbu)}]
set reach_y [expr {round(($last_row + 8.0) * $dbu)}]
set sram_slide [expr {round(20.0 * $dbu)}]
set moved_in 0

# A cell beyond an edge of the reach is mirrored inside it rather than set on the edge, so the cells keep their
# spread and no corner point collects them.
proc inside_reach {x y box} {
  global reach_x reach_y moved_in
  lassign $box x0 y0 x1 y1
  set new_x [expr {$x > $reach_x ? max($x0, 2 * $reach_x - $x) : $x}]
  set new_y [expr {$y > $reach_y ? max($y0, 2 * $reach_y - $y) : $y}]
  if {$new_x != $x || $new_y != $y} { incr moved_in }
  return [list $new_x $new_y]
}

proc sink_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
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
# Groups hold at most 20 flops. With 24, route-7 failed sign-off's clock slew (65.9 ps at TT, limit 60) on lane 0's
# g_slot[8] gate, ICGx5 with 24 flops in a 16.6 x 14.9 um box: its leaf net was routed with 72.7 um of wire, most of
# it on M2 and M3, and 3.9 kOhm, and gave 61.1 ps at the gate and 78.4 ps at SS at its farthest flop, where the
# placement estimate read 55.7 and 56.3 ps. The estimate cannot see that: with the signal wires taken on M2, or at
# twice the platform's resistance, it still read under 62 ps for that leaf. A leaf's wire delay grows with the
# square of its length, so a group of 24 is cut in two groups of 12; 218 of route-7's 1,096 leaves had more than 20.
set gate_limit 20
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
    set place [inside_reach [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] [sink_box $group]]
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
  $buffer setLocation {*}[inside_reach [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] [sink_box $group]]
  $buffer setPlacementStatus PLACED
  incr leaves
}
puts "cts: [llength $free] ungated flops on $leaves leaf buffers"
puts "cts: $moved_in gates, clones and leaf buffers moved toward the bump array"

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
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -sink_clustering_enable -sink_clustering_size 6 \
  -sink_clustering_max_diameter 25 -distance_between_buffers 60 -no_insertion_delay -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Cluster buffers within the bump reach
# The tree builder places its cluster buffers at their sinks, and route-8's VDD hot spot at the virus load (12.34 mV,
# the block's worst) was a trunk pad at (131.4, 311.3) um standing at the cluster buffer clkbuf_leaf_134_clk, 28 um
# north of the reach. So each of the tree's buffers beyond the reach moves toward it, as far as the box of its own
# driver and its loads allows, before the padding measures the trunk. The final legalization of this stage seats
# them.
proc driver_and_loads_box {inst} {
  set points [list [$inst getLocation]]
  foreach term {A Y} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst} { lappend points [[$other getInst] getLocation] }
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}
set moved_before $moved_in
foreach name [lsort [lmap inst [$block getInsts] {
    expr {[string match clkbuf_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set place [inside_reach $x $y [driver_and_loads_box $inst]]
  if {$place ne [list $x $y]} { $inst setLocation {*}$place }
}
puts "cts: [expr {$moved_in - $moved_before}] tree buffers moved toward the bump array"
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

# Trunk padding
# The H-tree is balanced down to its last branch points, but the wires from there to the cluster buffers that
# drive the leaf drivers run from about 10 to 130 um, and a few leaf drivers hang straight on an H-tree net.
# The trunk then reaches the leaf drivers over about 65 ps at SS, more than their sizes can take up. So every
# cluster buffer whose leaf drivers the trunk reaches more than one pad delay before the latest gets a pad
# buffer ahead of its input, and so does every leaf driver on an H-tree net, one pad a round. The pad delay is
# measured after the first round.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set pad_delay 15.0
set pad_rounds 8

# Arrival at SS of each padding unit: a cluster net, whose driver takes the pad, or a leaf driver on a net that
# also feeds trunk buffers, which takes the pad itself
proc pad_units {} {
  set block [ord::get_db_block]
  set feeds [dict create]
  foreach inst [$block getInsts] {
    set input ""
    if {[regexp {^ICGx} [[$inst getMaster] getName]]} {
      set input CLK
    } elseif {[string match clock_leaf_* [$inst getName]]} {
      set input A
    }
    if {$input eq ""} { continue }
    set arrival [clk_arrival [get_pins "[$inst getName]/$input"] SS]
    if {$arrival ne ""} { dict lappend feeds [[[$inst findITerm $input] getNet] getName] [list $inst $input $arrival] }
  }
  set units [dict create]
  dict for {name loads} $feeds {
    set net [$block findNet $name]
    set trunk 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst }
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] &&
          ![string match clock_leaf_* [$inst getName]]} { set trunk 1 }
    }
    if {!$trunk && $driver ne "" && [$driver findITerm A] ne "NULL"} {
      set arrivals [lmap load $loads {lindex $load 2}]
      dict set units "net $name" [list [$driver findITerm A] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    } else {
      foreach load $loads {
        lassign $load inst input arrival
        dict set units "driver [$inst getName]" [list [$inst findITerm $input] $arrival]
      }
    }
  }
  return $units
}

proc pad_input {iterm number} {
  global pad_master
  set block [ord::get_db_block]
  set upstream [$iterm getNet]
  set pad [odb::dbInst_create $block $pad_master "clock_pad_$number"]
  set padded [odb::dbNet_create $block "clock_pad_$number"]
  $padded setSigType CLOCK
  $iterm disconnect
  [$pad findITerm A] connect $upstream
  [$pad findITerm Y] connect $padded
  $iterm connect $padded
  # A pad stands at the cell it feeds, or toward the bump array as far as the box of that cell and the upstream
  # driver allows (route-8's VDD hot spot was a pad 28 um north of the reach).
  lassign [[$iterm getInst] getLocation] x y
  set points [list [list $x $y]]
  foreach other [$upstream getITerms] {
    if {[$other isOutputSignal]} { lappend points [[$other getInst] getLocation] }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  $pad setLocation {*}[inside_reach $x $y [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
  $pad setPlacementStatus PLACED
}

# The padding runs twice: here, and again once the leaf drivers are sized and the macros hang, since both load
# the trunk's last nets (see Trunk padding again).
set pads 0
set pad_measured 0
proc pad_trunk {} {
  global pads pad_delay pad_rounds pad_measured
  set units [pad_units]
  set arrivals [lmap {name unit} $units {lindex $unit 1}]
  set pad_target [tcl::mathfunc::max {*}$arrivals]
  puts [format "cts: %d padding units reach their leaf drivers at %.1f to %.1f ps at SS" [dict size $units] \
    [tcl::mathfunc::min {*}$arrivals] $pad_target]
  for {set round 0} {$round < $pad_rounds} {incr round} {
    set padded {}
    foreach name [lsort [dict keys $units]] {
      lassign [dict get $units $name] iterm arrival
      if {$pad_target - $arrival <= $pad_delay} { continue }
      pad_input $iterm $pads
      lappend padded $name
      incr pads
    }
    if {[llength $padded] == 0} { break }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set before $units
    set units [pad_units]
    if {!$pad_measured} {
      set steps [lsort -real [lmap name $padded {
        expr {[dict exists $units $name] ? [lindex [dict get $units $name] 1] - [lindex [dict get $before $name] 1] : [continue]}
      }]]
      set pad_delay [lindex $steps [expr {[llength $steps] / 2}]]
      set pad_measured 1
    }
    set arrivals [lmap {name unit} $units {lindex $unit 1}]
    puts [format "cts: trunk padding round %d, %d pads of %.1f ps, units now at %.1f to %.1f ps at SS" $round \
      [llength $padded] $pad_delay [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
pad_trunk
puts "cts: $pads trunk padding buffers"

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
# The pass runs again once the macro clock buffers hang on the tree, since their inputs slow the nets they load.
proc size_locally {} {
  global drivers leaf_sizes floor chosen leaf_slew_limit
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
    dict set chosen [$inst getName] $index
    dict incr histogram [lindex $sizes $index]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "cts: leaf drivers sized for %.1f ps at SS, worst miss %.1f ps" $target $miss]
  dict for {master number} $histogram { puts "cts:   $number $master" }
  set worst_slew [tcl::mathfunc::max {*}[lmap driver $drivers {load_slew [lindex $driver 3]}]]
  puts [format "cts: worst leaf clock slew %.1f ps at SS (limit %.1f)" $worst_slew $leaf_slew_limit]
}
size_locally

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
# Each macro clock pin gets its own buffer beside the pin, just outside the halo, hung on a register tree net
# within 200 um. The buffer keeps the macro pin (25 fF) off the tree net, and standing at the pin it drives no long
# wire (placed at the net's end in final-3, it drove up to 200 um and gave 121 ps of slew at FF).
#
# The target comes from the flops that launch into the macro. A macro input needs 50 ps of hold, so at FF the
# macro's clock should come early enough that all but sram_hold_share of its inputs meet hold with the tree
# stage's margin and need no buffer. At SS it may come no earlier than the setup of its inputs allows (the
# arbiter's address path is the known risk), nor later than the setup of the paths from its read data allows.
# An input's slack moves one for one with the macro's clock arrival, so one timing update with the buffer on any
# net gives the target, and the six candidates nearest to it are then tried.
set sram_hold_margin $route_hold_margin
set sram_hold_share 0.05
set sram_setup_floor 10.0
set means [dict create SS [flop_mean SS] FF [flop_mean FF]]

# The skew over all clk sinks, SRAMs included, is held to 60 ps at SS. With no macro clock more than 55 ps before
# the latest flop here, route-6 and route-7 read 77.1 and 75.7 ps routed: the flops spread 36.2 ps on this
# stage's estimate and 49.0 ps routed (route-6), and the SRAM clocks came up to 14 ps earlier against the flops.
# So the limit here is 42 ps, 60 less those 14 and 4 to spare.
set sram_skew_limit 42.0
set latest_flop [tcl::mathfunc::max {*}[flop_arrivals SS]]
puts [format "cts: mean flop clock arrival %.1f ps at SS, %.1f ps at FF" [dict get $means SS] [dict get $means FF]]

proc sram_inputs {inst} {
  set pins {}
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} { lappend pins $pin }
  }
  return $pins
}

proc sram_outputs {inst} {
  set pins {}
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] eq "output"} { lappend pins $pin }
  }
  return $pins
}

proc pin_slacks {pins property} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF"} { lappend slacks $slack }
  }
  return $slacks
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

# Mean clock arrival of the flops that launch into a macro's inputs, at one corner
proc launch_mean {inputs corner} {
  set arrivals {}
  foreach pin $inputs {
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0]
    if {$path eq ""} { continue }
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} { continue }
    set clock_pin [get_pins -quiet "[get_full_name [$start instance]]/CLK"]
    if {$clock_pin eq ""} { continue }
    set arrival [clk_arrival $clock_pin $corner]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} { return "" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set reach [expr {200 * $dbu}]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set reports $build/reports
file mkdir $reports
set sram_report [open $reports/6_cts_sram_clocks.rpt w]
puts $sram_report [format "%-36s %-24s %8s %8s %8s %8s %8s %8s %6s %8s" macro net launch_FF target_FF \
  clock_FF clock_SS offset_FF offset_SS inputs setup_SS]

# Buffers beside the macro pins, and the candidate nets of each with their guessed arrival at FF: the driver's
# arrival, about 10 ps for the new buffer, and the wire from the net's nearest sink to the buffer (0.5 r c L
# squared, with 19 ohm and 0.2 fF a micron on M5, scaled to FF)
set srams {}
set number 0
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set pin_place [center [$iterm getBBox]]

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
  set buffer_y [expr {[lindex $pin_place 1] - [$sram_buffer getHeight] / 2}]
  lassign [inside_reach $buffer_x $buffer_y [list $buffer_x [expr {$buffer_y - $sram_slide}] \
    $buffer_x $buffer_y]] buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  incr number

  # Pad and leaf buffer outputs are left out, since their small drivers slow under the BUFx12 input and take
  # their flops along. With them in, every macro hung on a pad net and the flop spread at SS came to 60.1 ps,
  # against 52.1 ps without them (tree-1 and a trial on the same placement).
  set candidates {}
  foreach net $tree_nets {
    if {[regexp {^clock_(pad|leaf)_} [$net getName]]} { continue }
    set nearest ""
    set driver ""
    set sample_iterm ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        continue
      }
      if {$sample_iterm eq "" && ![string match sram_clock_buffer_* [[$other getInst] getName]]} {
        set sample [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        if {[clk_arrival $sample SS] ne ""} { set sample_iterm $other }
      }
      set place [center [$other getBBox]]
      if {$nearest eq "" || [distance $pin_place $place] < [distance $pin_place $nearest]} { set nearest $place }
    }
    if {$driver eq "" || $nearest eq "" || $sample_iterm eq "" || [distance $pin_place $nearest] > $reach} { continue }
    set length [expr {[distance $pin_place $nearest] / double($dbu)}]
    set output [get_pins [[$driver getInst] getName]/Y]
    set sample [get_pins "[[$sample_iterm getInst] getName]/[[$sample_iterm getMTerm] getName]"]
    lappend candidates [list $net [expr {[clk_arrival $output FF] + 10.0 + 0.0012 * $length * $length}] \
      [expr {[clk_arrival $output SS] + 17.0 + 0.0019 * $length * $length}] $sample [clk_arrival $sample SS]]
  }
  if {[llength $candidates] == 0} {
    error "cts: no net of the register tree lies within reach of [$inst getName]"
  }
  lappend srams [dict create inst $inst buffer $buffer candidates $candidates pin [get_pins [$inst getName]/clk] \
    inputs [sram_inputs $inst] outputs [sram_outputs $inst]]
}

# Cost of a macro clock arrival. A clock later than the target costs hold buffers at twice the rate at which an
# earlier one costs skew, and one outside the setup and skew bounds costs far more.
proc sram_cost {sram clock_ff clock_ss} {
  set late [expr {$clock_ff - [dict get $sram target_ff]}]
  set cost [expr {$late > 0 ? 2.0 * $late : -$late}]
  if {$clock_ss < [dict get $sram earliest_ss]} {
    set cost [expr {$cost + 1000.0 + [dict get $sram earliest_ss] - $clock_ss}]
  }
  if {$clock_ss > [dict get $sram latest_ss]} {
    set cost [expr {$cost + 1000.0 + $clock_ss - [dict get $sram latest_ss]}]
  }
  return $cost
}

# All macros are hung at once for each trial, since one macro's buffer hardly moves another's clock. The first
# trial hangs each near the flop mean and gives its target.
proc hang_all {choices} {
  global srams
  foreach sram $srams choice $choices {
    set input [[dict get $sram buffer] findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $choice
  }
  update_timing
}

set firsts [lmap sram $srams {lindex [lsort -real -index 1 [lmap candidate [dict get $sram candidates] {
  list [lindex $candidate 0] [expr {abs([lindex $candidate 1] - [dict get $means FF] + 20.0)}]}]] 0 0}]
hang_all $firsts
foreach index [lsearch -all $srams *] {
  set sram [lindex $srams $index]
  dict set sram first [lindex $firsts $index]
  set base_ff [clk_arrival [dict get $sram pin] FF]
  set base_ss [clk_arrival [dict get $sram pin] SS]
  set holds [pin_slacks [dict get $sram inputs] slack_min]
  set input_setup [tcl::mathfunc::min {*}[pin_slacks [dict get $sram inputs] slack_max]]
  set output_setup [tcl::mathfunc::min {*}[pin_slacks [dict get $sram outputs] slack_max]]
  dict set sram base_ff $base_ff
  dict set sram base_ss $base_ss
  dict set sram holds $holds
  dict set sram input_setup $input_setup
  dict set sram target_ff [expr {$base_ff + [quantile $holds $sram_hold_share] - $sram_hold_margin}]
  dict set sram earliest_ss [expr {max($base_ss - ($input_setup - $sram_setup_floor), $latest_flop - $sram_skew_limit)}]
  dict set sram latest_ss [expr {$base_ss + ($output_setup - $sram_setup_floor)}]
  dict set sram launch_ff [launch_mean [dict get $sram inputs] FF]
  # The candidates are ranked by the cost of their guessed arrivals, each first corrected by the first
  # hang's miss at its corner, which is mostly the buffer's own delay and the same for every candidate.
  lassign [lsearch -exact -inline -index 0 [dict get $sram candidates] [dict get $sram first]] - first_ff first_ss
  set scored {}
  foreach candidate [dict get $sram candidates] {
    lassign $candidate net guess_ff guess_ss
    lappend scored [list $net [sram_cost $sram [expr {$guess_ff + $base_ff - $first_ff}] \
      [expr {$guess_ss + $base_ss - $first_ss}]]]
  }
  dict set sram ranked [lmap candidate [lsort -real -index 1 $scored] {lindex $candidate 0}]
  dict set sram best ""
  lset srams $index $sram
}

# Trials of the six best candidates of each macro
# A macro's buffer and its wire load the net it hangs on, and that net's own sinks come later: in the first run with
# gate groups of 20 flops, two macros on clknet_5_6_0_clk, a trunk net three pads above lane 1's and lane 2's
# latest leaves, left the trunk's arrivals at the leaf drivers spread over 44.4 ps at SS, where the padding had
# brought its units within 14.5 ps before the macros were hung, and the flops spread over 56.4 ps. So each trial also reads how much later the net's first other sink
# now sees the clock than before any macro was hung, and a macro's cost counts that delay sram_damage_weight times,
# since it moves every flop below that net.
set sram_damage_weight 4.0

for {set trial 0} {$trial < 6} {incr trial} {
  hang_all [lmap sram $srams {
    set ranked [dict get $sram ranked]
    lindex $ranked [expr {min($trial, [llength $ranked] - 1)}]
  }]
  foreach index [lsearch -all $srams *] {
    set sram [lindex $srams $index]
    set net [lindex [dict get $sram ranked] [expr {min($trial, [llength [dict get $sram ranked]] - 1)}]]
    set clock_ff [clk_arrival [dict get $sram pin] FF]
    set clock_ss [clk_arrival [dict get $sram pin] SS]
    lassign [lsearch -exact -inline -index 0 [dict get $sram candidates] $net] - - - sample base
    set damage [expr {max(0.0, [clk_arrival $sample SS] - $base)}]
    set cost [expr {[sram_cost $sram $clock_ff $clock_ss] + $sram_damage_weight * $damage}]
    if {[dict get $sram best] eq "" || $cost < [lindex [dict get $sram best] 1]} {
      dict set sram best [list $net $cost $clock_ff $clock_ss $damage]
      lset srams $index $sram
    }
  }
}
hang_all [lmap sram $srams {lindex [dict get $sram best] 0}]

foreach sram $srams {
  set inst [dict get $sram inst]
  set net [lindex [dict get $sram best] 0]
  set clock_ff [clk_arrival [dict get $sram pin] FF]
  set clock_ss [clk_arrival [dict get $sram pin] SS]
  set failing 0
  foreach slack [dict get $sram holds] {
    if {$slack - ($clock_ff - [dict get $sram base_ff]) < $sram_hold_margin} { incr failing }
  }
  set launch_ff [dict get $sram launch_ff]
  set line [format "%-36s %-24s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d %8.1f" [$inst getName] [$net getName] \
    [expr {$launch_ff eq "" ? 0.0 : $launch_ff}] [dict get $sram target_ff] $clock_ff $clock_ss \
    [expr {$clock_ff - [dict get $means FF]}] [expr {$clock_ss - [dict get $means SS]}] $failing \
    [expr {[dict get $sram input_setup] - ([dict get $sram base_ss] - $clock_ss)}]]
  puts "cts: $line"
  puts $sram_report $line
  puts [format "cts: %s on %s delays the net's first other sink by %.1f ps at SS" [$inst getName] [$net getName] \
    [lindex [dict get $sram best] 4]]
}
close $sram_report
global_connect
update_timing

# Trunk padding again
# The leaf drivers' sizes and the macro buffers load the trunk's last nets, so the units drift apart again after
# the first padding: with gate groups of 20 flops the padding left its units within 14.5 ps at SS, and after the
# sizing and the hang the trunk reached the leaf drivers over 44.4 ps, with lane 1's and lane 2's leaves under
# clknet_5_6_0_clk, which feeds two macros, the latest; one size either side could not take that up, and the flops
# spread over 56.4 ps. The early units are padded again up to the latest, and the sizing then runs twice, one size
# either side each time, since the padding moves the leaves that the first sizing had slowed. In b1's first tree
# that brought the flop spread to 24.8 ps at SS and 25.1 ps at FF.
pad_trunk
size_locally
size_locally

# SRAM clocks after the second padding
# The second padding and sizing move the flops later (b1's first tree: mean 328.7 to 359.3 ps at SS) and leave the
# macro clocks where the hang put them, up to 81.7 ps before the flop mean. So each macro whose clock now comes more
# than sram_skew_limit before the latest flop takes pads ahead of its buffer, one a round, until it is within.
set sram_pads 0
for {set round 0} {$round < $pad_rounds} {incr round} {
  set latest_flop [tcl::mathfunc::max {*}[flop_arrivals SS]]
  set padded 0
  foreach sram $srams {
    if {$latest_flop - [clk_arrival [dict get $sram pin] SS] > $sram_skew_limit} {
      pad_input [[dict get $sram buffer] findITerm A] $pads
      incr pads
      incr sram_pads
      incr padded
    }
  }
  if {$padded == 0} { break }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "cts: $sram_pads pads ahead of SRAM clock buffers, none more than $sram_skew_limit ps before the latest flop at SS"

# Leaves of critical paths
# One arrival for every leaf takes away skew that long paths had in their favour (groute-4 and groute-5 read lane
# 0's product to round paths 12 ps short at SS). Leaves are stepped for them in the route stage, once setup repair
# against the global route has shown which paths it cannot mend; a step here on the tree stage's estimate moved
# 216 leaf drivers and widened the flop spread from 36.2 to 43.8 ps (tree-5).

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

# A hop that captures on a leaf later than its launching leaf by more than scan_bin at SS
set scan_bin 8.0
set leaf_arrivals [dict create]
proc later_leaf {from to} {
  global leaf_arrivals scan_bin
  if {$from eq "" || ![dict exists $leaf_arrivals $from]} { return 0 }
  set launch [dict get $leaf_arrivals $from]
  set capture [dict get $leaf_arrivals $to]
  expr {$launch ne "" && $capture ne "" && $capture - $launch > $scan_bin}
}

set loose {}
set hops_before 0
set hops_after 0
set rising_before 0
set rising_after 0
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
    if {![dict exists $leaf_arrivals $leaf]} {
      dict set leaf_arrivals $leaf [clk_arrival [get_pins "[$flop getName]/CLK"] SS]
    }
    if {$leaf ne $last_leaf} {
      incr hops_before
      if {[later_leaf $last_leaf $leaf]} { incr rising_before }
    }
    set last_leaf $leaf
    set falling [regexp {^SDFL} [[$flop getMaster] getName]]
    lappend entries [list $flop [expr {!$falling}] $leaf $position [center [$flop getBBox]]]
    incr position
  }

  # Leaves follow each other from late to early clock arrival at SS, so that a hop between leaves seldom
  # captures on a later leaf than the one it launches from. Leaves within scan_bin of each other form one step
  # and follow each other by distance, from the end of one leaf's run to the nearest first flop of the next,
  # so the chain does not zigzag across its region.
  set ranks {}
  foreach edge {0 1} {
    set runs {}
    foreach entry [lsort -integer -index 3 $entries] {
      if {[lindex $entry 1] == $edge} { dict lappend runs [lindex $entry 2] [lindex $entry 4] }
    }
    if {[dict size $runs] == 0} { continue }
    set steps {}
    dict for {leaf places} $runs {
      set arrival [dict get $leaf_arrivals $leaf]
      dict lappend steps [expr {$arrival eq "" ? -1 : int(floor($arrival / $scan_bin))}] $leaf
    }
    set here [lindex [dict get $runs [lindex [dict keys $runs] 0]] 0]
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
      set pending [dict create]
      foreach leaf [dict get $steps $step] { dict set pending $leaf [dict get $runs $leaf] }
      while {[dict size $pending] > 0} {
        set best ""
        dict for {other places} $pending {
          set gap [distance $here [lindex $places 0]]
          if {$best eq "" || $gap < $best} {
            set best $gap
            set leaf $other
          }
        }
        dict set ranks $leaf [dict size $ranks]
        set here [lindex [dict get $pending $leaf] end]
        set pending [dict remove $pending $leaf]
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
    if {$leaf ne $last_leaf} {
      incr hops_after
      if {[later_leaf $last_leaf $leaf]} { incr rising_after }
    }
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
puts "cts: hops onto a leaf more than $scan_bin ps later at SS, $rising_before before and $rising_after after"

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
repair_hold $route_hold_margin $scan_hold_margin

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
