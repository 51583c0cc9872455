# Floorplan of mvb: outline, macro strip, pins and taps

suppress_message STA 1111
suppress_message STA 1140
source flow/common.tcl

# Any warning while reading the SDC means a constraint matched nothing, so stop here.
tee -quiet -variable sdc_log [list read_sdc $::env(PNR_SDC)]
if {[regexp {WARNING STA-} $sdc_log]} {
  puts $sdc_log
  error "floorplan: the SDC does not apply cleanly (a constraint matches nothing or the wrong object)"
}

tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp -nocase {unconstrained endpoint} $setup_log]} {
  puts $setup_log
  error "floorplan: the netlist has unconstrained endpoints"
}

# Cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_master [[ord::get_db] findMaster $tap_cell]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site != "NULL"} { break }
}
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 12} {
  error "floorplan: expected twelve fakeram_256x128 macros, found [llength $macros]"
}

# Outline frozen at RTL freeze: a 2:1 die with the core on the 2.16 um row and 0.432 um site grid. The pin
# coordinates given to the decoder top follow from it, so it does not move with the synthesized area.
set core_width 162.0
set core_height 324.0
set grid_x 0.432
set grid_y 2.16
set margin_x [expr {5 * $grid_x}]
set margin_y [expr {2 * $grid_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

set tap_distance 25.0
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set taps [expr {$core_height / $row_height * (ceil($core_width / $tap_distance) + 2)}]
set total [expr {$cell_area + $macro_area + $taps * $tap_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.0f" $cell_area $macro_area $taps]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * $total / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# Macro strip
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set halo_x 2.16
set halo_y 1.08
# Rows in a channel snap inward to the site grid, so the channel gets one more site on each side to keep them
# at 14 um or more.
set channel [expr {(ceil((14.0 + 2 * $halo_x) / 0.054) + 2) * 0.054}]
set strip_width [expr {4 * $macro_width + 2 * $channel}]
set band 16.0

if {$core_width - $strip_width - $halo_x < 14.0} {
  error "floorplan: core width $core_width um leaves no 14 um of rows west of the macro strip"
}
set row_top [expr {floor(($core_ury - $band - $macro_height - $core_lly) / $grid_y) * $grid_y + $core_lly}]
set row_bottom $core_lly
set row_middle [expr {round(($row_top + $row_bottom) / 2.0 / $grid_y) * $grid_y}]
set gap [expr {$row_middle - $row_bottom - $macro_height}]
if {$gap < 8.0} {
  error "floorplan: core height $core_height um leaves only $gap um between macro rows"
}
set row_y [list $row_top $row_middle $row_bottom]

# Slots from west to east: pins east, pins west, back to back, pins east, pins west.
set slot_x {}
set slot_orient {MY R0 MY R0}
set x [expr {$core_urx - $strip_width}]
lappend slot_x $x
set x [expr {$x + $macro_width + $channel}]
lappend slot_x $x
set x [expr {$x + $macro_width}]
lappend slot_x $x
set x [expr {$x + $macro_width + $channel}]
lappend slot_x $x

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    error "floorplan: cannot tell the bank of macro $name"
  }
  set source [expr {$bank / 4}]
  set slot [expr {$bank % 4}]
  set x [expr {round([lindex $slot_x $slot] * $dbu)}]
  set y [expr {round([lindex $row_y $source] * $dbu)}]
  $inst setOrient [lindex $slot_orient $slot]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Pins
proc port_order {names} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    if {$index_a eq ""} { set index_a 0 }
    if {$index_b eq ""} { set index_b 0 }
    return [expr {$index_a - $index_b}]
  }}} $names
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [port_order $names]
}

proc spread_pins {names layer side from to} {
  global die_width die_height
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      west  { set location [list 0.2 $position]; set size {0.4 0.024} }
      north { set location [list $position [expr {$die_height - 0.2}]]; set size {0.024 0.4} }
      south { set location [list $position 0.2]; set size {0.024 0.4} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

suppress_message PPL 70

# Lanes run from north to south, each request next to its response, with the clock and reset at the centre.
set west {}
for {set lane 0} {$lane < 3} {incr lane} {
  foreach name [ports_matching fetch_*] {
    regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base index
    if {$index eq ""} { set index 0 }
    switch -glob $base {
      *_data { set width [expr {$base eq "fetch_req_data" ? 72 : 96}] }
      default { set width 1 }
    }
    if {$index / $width == $lane} { lappend west $name }
  }
}
set west [concat $west [ports_matching mw_*]]
set half [expr {[llength $west] / 2}]
set west [concat [lrange $west 0 [expr {$half - 1}]] {clk rst_n} [lrange $west $half end]]
spread_pins [lreverse $west] M4 west $core_lly $core_ury

spread_pins [ports_matching hub_*] M5 north $core_llx $core_urx
set south_end [expr {$core_urx - $strip_width - $halo_x}]
spread_pins [concat [ports_matching csr_*] [ports_matching scan_*]] M5 south $core_llx $south_end

set unplaced {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$bterm getName] }
  }
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a side: [lrange $unplaced 0 9]"
}

# Taps and cut rows
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Macro legality
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other == $inst} { continue }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros $name and [$other getName] overlap"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      error "floorplan: row [$row getName] runs under macro $name"
    }
  }
}

write_db $build_dir/2_floorplan.odb
