# Hold buffers of a database by what they protect: SRAM inputs, scan hops or functional paths
#
# The resizer names its hold buffers hold<N>. Each one is followed downstream through buffers to the pins it
# finally drives. A buffer that reaches an SRAM input counts as macro input, one that reaches only scan inputs
# (SI) as scan hop, and any other as functional. HOLD_STAGES may list earlier databases of the same build in flow
# order, as stage name and file; a buffer counts against the first of them that holds it, or the last stage.

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc loads_of {net} {
  set pins {}
  set front [list $net]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      if {[dict exists $seen [$current getName]]} { continue }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output != "NULL"} { lappend next $output }
        } else {
          lappend pins $iterm
        }
      }
    }
    set front $next
  }
  return $pins
}

# Stage of each buffer
set stages {}
set first_seen [dict create]
if {[info exists ::env(HOLD_STAGES)]} {
  foreach {stage file} $::env(HOLD_STAGES) {
    lappend stages $stage
    set earlier [odb::dbDatabase_create]
    odb::read_db $earlier $file
    foreach inst [[[$earlier getChip] getBlock] getInsts] {
      if {[regexp {^hold\d+$} [$inst getName]] && ![dict exists $first_seen [$inst getName]]} {
        dict set first_seen [$inst getName] $stage
      }
    }
    odb::dbDatabase_destroy $earlier
  }
}
set last_stage [expr {[info exists ::env(HOLD_LAST_STAGE)] ? $::env(HOLD_LAST_STAGE) : "last"}]
lappend stages $last_stage

set classes {macro scan functional unread}
set counts [dict create macro 0 scan 0 functional 0 unread 0]
set table [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} { continue }
  incr total
  set output [[$inst findITerm Y] getNet]
  set pins [expr {$output == "NULL" ? {} : [loads_of $output]}]
  set class unread
  foreach iterm $pins {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set class macro
      break
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      set class scan
    } elseif {$class ne "scan"} {
      set class functional
    }
  }
  if {$class eq "scan"} {
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] ne "SI"} { set class functional }
    }
  }
  dict incr counts $class
  set stage [expr {[dict exists $first_seen [$inst getName]] ? [dict get $first_seen [$inst getName]] : $last_stage}]
  dict incr table "$stage $class"
}

puts [format "hold_buffers: %s, %d hold buffers: %d at SRAM inputs, %d on scan hops, %d functional, %d unread" \
  $::env(HOLD_ODB) $total [dict get $counts macro] [dict get $counts scan] [dict get $counts functional] \
  [dict get $counts unread]]
puts [format "hold_buffers: %-10s %8s %8s %11s %8s %8s" stage "SRAM in" "scan hop" functional unread total]
foreach stage $stages {
  set row [lmap class $classes {expr {[dict exists $table "$stage $class"] ? [dict get $table "$stage $class"] : 0}}]
  puts [format "hold_buffers: %-10s %8d %8d %11d %8d %8d" $stage {*}$row [tcl::mathop::+ {*}$row]]
}
if {$total == 0} {
  puts "FAIL hold_buffers: no cell named hold<N> in $::env(HOLD_ODB)"
  exit 1
}
