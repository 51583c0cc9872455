# Areas and utilization of an mvb database, and the 2:1 outline that the planned utilization would give

if {[catch {
  set odb [expr {[info exists ::env(UTIL_ODB)] ? $::env(UTIL_ODB) : "build/mvb/4_dpl.odb"}]
  if {![file exists $odb]} { error "$odb does not exist" }
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$odb holds no block" }
  set dbu [$block getDbUnitsPerMicron]

  # Areas by kind of master
  set count [dict create cells 0 taps 0 macros 0 fill 0]
  set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macros
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set kind taps
    } elseif {$type eq "CORE_SPACER"} {
      set kind fill
    } elseif {[string match CORE* $type]} {
      set kind cells
    } else {
      error "instance [$inst getName] of [$master getName] has master type $type"
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {[dict get $count cells] == 0} { error "$odb holds no standard cells" }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {[$core dx] == 0 || [$core dy] == 0} { error "$odb has no core area" }
} message]} {
  puts "FAIL utilization: cannot run: $message"
  exit 1
}

proc um {value} { expr {$value / double($::dbu)} }

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set total [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
puts "utilization: $odb"
puts [format "utilization: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $core_area]
puts [format "utilization: %-16s %7s %10s" kind instances um2]
foreach {kind label} {cells "standard cells" taps taps macros macros fill "fill and decap"} {
  puts [format "utilization: %-16s %7d %10.1f" $label [dict get $count $kind] [dict get $area $kind]]
}
puts [format "utilization: %.1f%% of the core in standard cells, taps and macros (fill and decap left out)" \
  [expr {100.0 * $total / $core_area}]]

# Planned outline, sized and snapped as flow/floorplan.tcl does. The taps are the database's, although a
# new outline would have a slightly different number of them.
set target [expr {[info exists ::env(PNR_CORE_UTIL)] ? $::env(PNR_CORE_UTIL) : 0.56}]
set grid_y 2.16
set grid_x 0.432
set core_height [expr {round(sqrt(2.0 * $total / $target) / $grid_y) * $grid_y}]
set core_width [expr {round($core_height / 2.0 / $grid_x) * $grid_x}]
set margin_x [expr {5 * $grid_x}]
set die_width [expr {$core_width + 2 * $margin_x}]
set margin_y [expr {max(1, round(($die_width * 2.0 - $core_height) / 2.0 / $grid_y)) * $grid_y}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "utilization: at %.0f%%, core %.3f x %.3f um and die %.3f x %.3f um, giving %.1f%%" \
  [expr {100.0 * $target}] $core_width $core_height $die_width $die_height \
  [expr {100.0 * $total / ($core_width * $core_height)}]]
exit 0
