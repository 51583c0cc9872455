# Areas and utilization of an mvb database, and its outline against the frozen one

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

# Outline frozen at RTL freeze
set frozen_die {166.32 332.64}
set frozen_core {162.0 324.0}
set sizes [list [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
set same 1
foreach have $sizes want [concat $frozen_die $frozen_core] {
  if {abs($have - $want) > 0.001} { set same 0 }
}
if {!$same} {
  puts "FAIL utilization: the outline is not the frozen die [join $frozen_die { x }] um, core [join $frozen_core { x }] um"
  exit 1
}
puts "utilization: the outline is the frozen one"
exit 0
