# Grid straps of mvb beyond the bump array, added on the routed database

set build $::env(BACKEND_BUILD)
read_db $build/7_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Reach of the bump array
# The bumps start 25 um from the lower-left corner, but the last row lies 57.6 um below the north edge and the
# last column 41.3 um inside the east edge. Every hot spot of the release 1.0 database lies in these two strips,
# and at the worst pin of each rail the M5 to M7 share of the drop was over its 5 mV budget. So the strips get a
# second set of M7 straps, midway between the grid's own, which halves the M6 run to an M7 strap and doubles the
# vias up to M8.
set die [$block getDieArea]
set last_column 25.0
while {$last_column + 50.0 + 8.0 <= [$die xMax] / double($dbu)} { set last_column [expr {$last_column + 50.0}] }
set last_row 25.0
while {$last_row + 50.0 + 8.0 <= [$die yMax] / double($dbu)} { set last_row [expr {$last_row + 50.0}] }
set strip_x [expr {round($last_column * $dbu)}]
set strip_y [expr {round($last_row * $dbu)}]
puts [format "straps: strips east of x = %.1f um and north of y = %.1f um" $last_column $last_row]

# Signal shapes on M7
# The new straps keep 0.3 um from any signal wire or via on M7, four times the wide-wire spacing, so that
# no signal route changes and the coupling to the routed nets stays small.
set keepout [expr {round(0.3 * $dbu)}]
set signal_boxes {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"M7" in $layers} {
        lappend signal_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend signal_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "straps: [llength $signal_boxes] signal shapes on M7"

# Grid shapes of each net, and the via of each crossing to copy
proc grid_shapes {net} {
  set shapes [dict create M6 {} M7 {} M8 {}]
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { continue }
        set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        if {$pair in {M6-M7 M7-M8} && ![dict exists $vias $pair]} {
          lassign [$box getViaXY] origin_x origin_y
          dict set vias $pair [list $via [expr {($origin_x - ([$box xMin] + [$box xMax]) / 2)}] \
            [expr {($origin_y - ([$box yMin] + [$box yMax]) / 2)}] [$box getWireShapeType]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $shapes $vias]
}

set half_pitch [expr {round(5.4 * $dbu)}]
set core [$block getCoreArea]
set all_m7 {}
foreach name {VDD VSS} {
  lassign [grid_shapes [$block findNet $name]] shapes($name) vias($name)
  foreach pair {M6-M7 M7-M8} {
    if {![dict exists $vias($name) $pair]} { error "straps: $name has no $pair via to copy" }
  }
  set all_m7 [concat $all_m7 [dict get $shapes($name) M7]]
}

# Straps of one column: the free runs between signal shapes, each cut back to its first and last crossing with
# a strap of its net on M6 or M8, and kept only where it reaches both
proc column_straps {name x0 x1 y0 y1} {
  global signal_boxes keepout shapes
  set blocked {}
  foreach box $signal_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_x0 < $x1 + $keepout && $box_x1 > $x0 - $keepout && $box_y0 < $y1 && $box_y1 > $y0} {
      lappend blocked [list [expr {$box_y0 - $keepout}] [expr {$box_y1 + $keepout}]]
    }
  }
  set runs {}
  set start $y0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if {$low > $start} { lappend runs [list $start $low] }
    set start [expr {max($start, $high)}]
  }
  if {$start < $y1} { lappend runs [list $start $y1] }

  set straps {}
  foreach run $runs {
    lassign $run low high
    set crossings {}
    set reached {}
    foreach {layer pair} {M6 M6-M7 M8 M7-M8} {
      foreach box [dict get $shapes($name) $layer] {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_x0 <= $x0 && $box_x1 >= $x1 && $box_y0 >= $low && $box_y1 <= $high} {
          lappend crossings [list $pair $box_y0 $box_y1]
          if {$pair ni $reached} { lappend reached $pair }
        }
      }
    }
    if {[llength $reached] < 2} { continue }
    set bottom [tcl::mathfunc::min {*}[lmap crossing $crossings {lindex $crossing 1}]]
    set top [tcl::mathfunc::max {*}[lmap crossing $crossings {lindex $crossing 2}]]
    lappend straps [list $bottom $top $crossings]
  }
  return $straps
}

# Straps and vias
# Each new column starts midway between the grid's own and may move up to 1.5 um either way on the M7 track
# pitch, to where its straps are longest, because the channels carry north-south signals on M7. It keeps 1 um
# from every other M7 strap.
set track [expr {round(0.064 * $dbu)}]
set steps {0}
for {set step 1} {$step <= 23} {incr step} { lappend steps $step [expr {-$step}] }
set strap_spacing [expr {round(1.0 * $dbu)}]
set report [open $reports/7_straps.rpt w]
set layer_m7 [$tech findLayer M7]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set segments 0
  set length 0
  set via_count [dict create M6-M7 0 M7-M8 0]

  foreach strap [dict get $shapes($name) M7] {
    lassign $strap middle_x0 y0 middle_x1 y1
    set middle_x0 [expr {$middle_x0 - $half_pitch}]
    set middle_x1 [expr {$middle_x1 - $half_pitch}]
    if {$middle_x1 <= $strip_x && $y1 <= $strip_y} { continue }
    if {$middle_x1 <= $strip_x} { set y0 [expr {max($y0, $strip_y)}] }

    set best ""
    foreach step $steps {
      set x0 [expr {$middle_x0 + $step * $track}]
      set x1 [expr {$middle_x1 + $step * $track}]
      if {$x0 < [$core xMin] || $x1 > [$core xMax]} { continue }
      set clear 1
      foreach other $all_m7 {
        lassign $other other_x0 - other_x1 -
        if {$other_x0 < $x1 + $strap_spacing && $other_x1 > $x0 - $strap_spacing} { set clear 0; break }
      }
      if {!$clear} { continue }
      set straps [column_straps $name $x0 $x1 $y0 $y1]
      set covered [tcl::mathop::+ 0 {*}[lmap piece $straps {expr {[lindex $piece 1] - [lindex $piece 0]}}]]
      if {$best eq "" || $covered > [lindex $best 0]} { set best [list $covered $x0 $x1 $straps] }
    }
    if {$best eq "" || [lindex $best 0] == 0} { continue }
    lassign $best covered x0 x1 straps
    lappend all_m7 [list $x0 $y0 $x1 $y1]

    foreach piece $straps {
      lassign $piece bottom top crossings
      odb::dbSBox_create $swire $layer_m7 $x0 $bottom $x1 $top STRIPE
      incr segments
      incr length [expr {$top - $bottom}]
      foreach crossing $crossings {
        lassign $crossing pair box_y0 box_y1
        lassign [dict get $vias($name) $pair] via offset_x offset_y shape_type
        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2 + $offset_x}] \
          [expr {($box_y0 + $box_y1) / 2 + $offset_y}] $shape_type
        dict incr via_count $pair
      }
    }
  }
  set line [format "straps: %s %d M7 straps, %.1f um, %d M6-M7 and %d M7-M8 vias" $name $segments \
    [expr {$length / double($dbu)}] [dict get $via_count M6-M7] [dict get $via_count M7-M8]]
  puts $line
  puts $report $line
}
close $report

foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name -dont_require_terminals} message]} {
    error "straps: $name grid check failed: $message"
  }
}

write_db $build/7_straps.odb
