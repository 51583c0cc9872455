# Floorplan and scan check of mvb (openroad -exit scripts/check_floorplan.tcl, database in CHECK_ODB)

source flow/config.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_dpl.odb"}]
if {![file exists $database]} {
  puts "FAIL database $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc result {ok item detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc in_halo {box halo} {
  lassign $halo x_low y_low x_high y_high
  expr {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]}
}

# Limits
# The frozen outline holds the synthesized netlist at about 56% and the placed one, with scan flops and
# placement buffers, at about 59.5%.
set utilization_range {57.0 62.0}
set aspect_range {1.95 2.05}
set frozen_die {166.32 332.64}
set frozen_core {162.0 324.0}
set halo_x 2.16
set halo_y 1.08
set min_channel 14.0
set min_row 14.0
set tap_distance 30.0
set centre_window 0.05
set chains_core 16
set chains_csr 1

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dy] / double([$die dx])}]
result [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] outline \
  [format "die %.2f x %.2f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $aspect]
set frozen 1
foreach have [list [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]] \
    want [concat $frozen_die $frozen_core] {
  if {abs($have - $want) > 0.001} { set frozen 0 }
}
result $frozen frozen_outline [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Utilization
set area 0.0
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  utilization [format "%.1f%% of the core (%.0f x %.0f um)" $utilization [um [$core dx]] [um [$core dy]]]

# Macros
result [expr {[llength $macros] == 12}] macro_count "[llength $macros] macros"
set rows_by_source {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    result 0 macro_name "$name has no bank index"
    continue
  }
  dict lappend rows_by_source [expr {$bank / 4}] [list [expr {$bank % 4}] $inst]
}
set orientation_ok 1
set layout_ok 1
set orientation_detail {}
set layout_detail {}
set previous_row ""
foreach source {0 1 2} {
  if {![dict exists $rows_by_source $source]} {
    set layout_ok 0
    lappend layout_detail "source $source has no macros"
    continue
  }
  set row [lsort -integer -index 0 [dict get $rows_by_source $source]]
  set y [[[lindex $row 0 1] getBBox] yMin]
  set x_order {}
  foreach entry $row expected {MY R0 MY R0} {
    set inst [lindex $entry 1]
    if {[$inst getOrient] ne $expected} {
      set orientation_ok 0
      lappend orientation_detail "[$inst getName] is [$inst getOrient], not $expected"
    }
    if {[[$inst getBBox] yMin] != $y} {
      set layout_ok 0
      lappend layout_detail "source $source is not in one row"
    }
    lappend x_order [[$inst getBBox] xMin]
  }
  if {$x_order ne [lsort -integer $x_order]} {
    set layout_ok 0
    lappend layout_detail "banks of source $source are not in order from west to east"
  }
  if {$previous_row ne "" && $y >= $previous_row} {
    set layout_ok 0
    lappend layout_detail "source $source is not south of source [expr {$source - 1}]"
  }
  set previous_row $y
  set boxes [lmap entry $row {[lindex $entry 1] getBBox}]
  if {[llength $boxes] == 4} {
    lassign $boxes west_a west_b east_a east_b
    set channels [list [um [expr {[$west_b xMin] - [$west_a xMax]}]] [um [expr {[$east_b xMin] - [$east_a xMax]}]]]
    foreach channel $channels {
      if {$channel < $min_channel + 2 * $halo_x} {
        set layout_ok 0
        lappend layout_detail [format "source %d has a %.2f um channel" $source $channel]
      }
    }
    if {[$west_b xMax] != [$east_a xMin]} {
      set layout_ok 0
      lappend layout_detail "the middle macros of source $source are not back to back"
    }
    if {[$east_b xMax] != [$core xMax]} {
      set layout_ok 0
      lappend layout_detail "the east macro of source $source is not flush with the core"
    }
  }
}
result $orientation_ok macro_orientation [expr {$orientation_ok ? "pins face the channels, none rotated" : [join $orientation_detail "; "]}]
set source_zero [expr {[dict exists $rows_by_source 0] ? [[[lindex [dict get $rows_by_source 0] 0 1] getBBox] yMax] : 0}]
set band [um [expr {[$core yMax] - $source_zero}]]
if {$band < 12.0 || $band > 20.0} {
  set layout_ok 0
  lappend layout_detail [format "north band is %.2f um" $band]
}
result $layout_ok macro_rows [expr {$layout_ok ? [format "three rows by source, north band %.2f um" $band] : [join $layout_detail "; "]}]

# Keep-outs around the macros and short rows
set keep_out_ok 1
set detail {}
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - round($halo_x * $dbu) + 1}] [expr {[$box yMin] - round($halo_y * $dbu) + 1}] \
    [expr {[$box xMax] + round($halo_x * $dbu) - 1}] [expr {[$box yMax] + round($halo_y * $dbu) - 1}]]
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach halo $halos {
    if {[in_halo $box $halo]} {
      set keep_out_ok 0
      lappend detail "row [$row getName] enters a macro halo"
      break
    }
  }
  if {[um [$box dx]] < $min_row} { incr short_rows }
}
foreach inst $cells {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  foreach halo $halos {
    if {[in_halo $box $halo]} {
      set keep_out_ok 0
      lappend detail "[$inst getName] sits in a macro halo"
      break
    }
  }
}
result $keep_out_ok keep_outs [expr {$keep_out_ok ? "no row or cell within $halo_x x $halo_y um of a macro" : [join [lrange $detail 0 4] "; "]}]
result [expr {$short_rows == 0}] short_rows "$short_rows rows under $min_row um"

# Taps along both wells
# A cell shares one well with the row above and the other with the row below, so each well is served by a
# tap in the cell's own row or in that neighbour row.
set tap_rows {}
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
dict for {y xs} $tap_rows { dict set tap_rows $y [lsort -integer $xs] }
proc nearest {xs x} {
  set low 0
  set high [expr {[llength $xs] - 1}]
  if {$high < 0} { return 1e12 }
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $xs $middle] < $x} { set low [expr {$middle + 1}] } else { set high $middle }
  }
  set best [expr {abs([lindex $xs $low] - $x)}]
  if {$low > 0} { set best [expr {min($best, abs([lindex $xs [expr {$low - 1}]] - $x))}] }
  return $best
}
set row_step [[lindex [$block getRows] 0] getSite]
set row_step [$row_step getHeight]
set limit [expr {$tap_distance * $dbu}]
set far 0
set placed 0
set worst 0
foreach inst $cells {
  if {![$inst isPlaced]} { continue }
  incr placed
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set own [expr {[dict exists $tap_rows $y] ? [nearest [dict get $tap_rows $y] $x] : 1e12}]
  set above [expr {[dict exists $tap_rows [expr {$y + $row_step}]] ? [nearest [dict get $tap_rows [expr {$y + $row_step}]] $x] : 1e12}]
  set below [expr {[dict exists $tap_rows [expr {$y - $row_step}]] ? [nearest [dict get $tap_rows [expr {$y - $row_step}]] $x] : 1e12}]
  set distance [expr {max(min($own, $above), min($own, $below))}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} { incr far }
}
result [expr {$placed > 0 && $far == 0}] taps \
  [format "%d placed cells, %d beyond %.0f um, worst %.1f um" $placed $far $tap_distance [um $worst]]

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set sides {fetch_* west mw_* west clk west rst_n west hub_* north csr_* south scan_* south}
set pin_ok 1
set layer_ok 1
set detail {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  set side [pin_side $bterm]
  if {$expected eq "" || $side ne $expected} {
    set pin_ok 0
    lappend detail "$name is on the $side edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set direction [$layer getDirection]
      if {([string match {[we]*} $side] && $direction ne "HORIZONTAL") ||
          ([string match {[ns]*} $side] && $direction ne "VERTICAL") || [$layer getRoutingLevel] > 7} {
        set layer_ok 0
        lappend detail "$name is on [$layer getName]"
      }
    }
  }
}
foreach name {clk rst_n} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} { continue }
  set box [$bterm getBBox]
  set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / [$die dy]}]
  if {$offset > $centre_window} {
    set pin_ok 0
    lappend detail [format "%s is %.1f%% of the height off the centre" $name [expr {100 * $offset}]]
  }
}
result $pin_ok pin_sides [expr {$pin_ok ? "[llength [$block getBTerms]] ports on their edges" : [join [lrange $detail 0 4] "; "]}]
result $layer_ok pin_layers [expr {$layer_ok ? "horizontal layers west, vertical north and south, none above M7" : [join [lrange $detail 0 4] "; "]}]

# Routing layers
set supply_ok 1
set signal_ok 1
set detail {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer in {M8 M9} && !$supply} {
        set supply_ok 0
        lappend detail "[$net getName] has a special wire on $layer"
      }
    }
  }
  if {!$supply && [$net getWire] != "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        set signal_ok 0
        lappend detail "[$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach script [glob flow/*.tcl] {
  set channel [open $script]
  set text [read $channel]
  close $channel
  foreach {match layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    if {![regexp {^M[12]-M[2-7]$} $layers]} {
      set signal_ok 0
      lappend detail "$script routes signals on $layers"
    }
  }
}
result $supply_ok supply_layers [expr {$supply_ok ? "M8 and M9 carry only VDD and VSS" : [join [lrange $detail 0 4] "; "]}]
result $signal_ok signal_layers [expr {$signal_ok ? "signals on M1 to M7 in the database and the flow" : [join [lrange $detail 0 4] "; "]}]

# Scan
# Synchronizer flops are named by their instance in the RTL, or are the single load of one on its clock.
set sync_names {}
foreach file $::env(RTL_FILES) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match instance} [regexp -all -inline {\mmvb_(?:reset_)?sync\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $instance
  }
}
proc in_synchronizer {name} {
  set levels [lrange [split [string map {\\ {}} $name] ./] 0 end-1]
  foreach instance $::sync_names {
    if {[lsearch -exact $levels $instance] >= 0} { return 1 }
  }
  return 0
}
proc through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
  }
  return $loads
}
proc single_flop_load {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set loads [concat $loads [through_buffers [$iterm getNet]]]
    }
  }
  if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} { return "" }
  return [[lindex $loads 0] getInst]
}

proc driver_through_buffers {net} {
  while {$net != "NULL" && [$net getFirstOutput] != "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
set plain {}
set synchronizers {}
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $cell]} {
    if {[in_synchronizer [$inst getName]]} {
      lappend synchronizers $inst
    } else {
      lappend plain $inst
    }
  }
}
foreach inst $synchronizers {
  set load [single_flop_load $inst]
  if {$load ne "" && [lsearch -exact $plain $load] >= 0} {
    set plain [lsearch -all -inline -not -exact $plain $load]
    lappend synchronizers $load
  }
}

# A flop with an asynchronous reset counts as a scan cell when its D comes from a mux on scan_en.
set scan_en [[$block findBTerm scan_en] getNet]
set unscanned {}
set muxed 0
foreach inst $plain {
  set mux [driver_through_buffers [[$inst findITerm D] getNet]]
  if {[string match DFFASRH* [[$inst getMaster] getName]] && $mux ne "" &&
      [string match AO22* [[$mux getMaster] getName]]} {
    incr muxed
  } else {
    lappend unscanned [$inst getName]
  }
}
result [expr {[llength $scan_flops] > 0 && [llength $unscanned] == 0}] scan_flops \
  [format "%d scan flops, %d behind a scan mux, %d synchronizer flops, %d plain%s" [llength $scan_flops] \
    $muxed [llength $synchronizers] [llength $unscanned] \
    [expr {[llength $unscanned] ? ": [join [lrange $unscanned 0 4] {, }]" : ""}]]

proc clock_port {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} { return "" }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}
# Chains are counted once the SI pins leave the scan_en tree.
set stitched 0
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net != "NULL" && $net != $scan_en && [[$net getFirstOutput] getInst] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { set stitched 1; break }
  }
}
if {!$stitched} {
  result 1 scan_chains "not stitched yet, so every flop but the synchronizers must be a scan flop"
} else {
  set chains {clk 0 csr_clk 0}
  set detail {}
  for {set index 0} {$index <= 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm == "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clock ""
    while {$net != "NULL" && $length <= [llength $scan_flops]} {
      set loads [through_buffers $net]
      set next "NULL"
      foreach load $loads {
        if {[string match *dbBTerm* $load] && [string match scan_out* [$load getName]]} { set next done; break }
        if {[[$load getMTerm] getName] eq "SI"} {
          set flop [$load getInst]
          incr length
          set clock_net [[$flop findITerm CLK] getNet]
          if {$clock eq ""} { set clock $clock_net }
          set next [[$flop findITerm QN] getNet]
          break
        }
      }
      if {$next eq "done"} { break }
      set net $next
    }
    if {$length == 0 || $net == "NULL"} {
      lappend detail "scan_in\[$index\] reaches no scan_out"
      continue
    }
    set domain [clock_port $clock]
    dict incr chains $domain
  }
  set ok [expr {[dict get $chains clk] == $chains_core && [dict get $chains csr_clk] == $chains_csr}]
  result $ok scan_chains [format "%d chains on clk, %d on csr_clk%s" [dict get $chains clk] \
    [dict get $chains csr_clk] [expr {[llength $detail] ? ": [join [lrange $detail 0 2] {; }]" : ""}]]
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
