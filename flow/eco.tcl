# Timing ECO of mvb on the routed database

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
suppress_message EST 27
set build $::env(BACKEND_BUILD)
read_db $build/7_route.odb
source flow/common.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc timing_line {label} {
  set fields {}
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    lappend fields [format "%s setup %7.1f ps hold %7.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  set slews [sta::max_slew_violation_count]
  set line [format "eco: %-7s %s, %d slew violations" $label [join $fields ", "] $slews]
  puts $line
  return $line
}

foreach corner {SS FF} {
  read_spef -corner $corner $build/7_eco_routed.spef
}
# The SDC is read once the parasitics are in: its port budgets count from the register whose clock is nearest the
# mean arrival, and that register is chosen as the SDC is read. Read before the SPEF, it was chosen on clocks with
# no wires: on groute-6's routed database this stage then read the worst input port's hold (scan_in[10]) at
# -4.4 ps at SS, where the same SPEF with the SDC read after it gives +8.2 ps.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set summary [open $reports/7_eco.rpt w]
puts $summary [timing_line before]

# Hold repair by Vt swaps
# Buffers would need a detailed route of the whole block, which went past the machine's 47 GB (eco-1). A cell
# swapped for a slower Vt flavour of the same footprint keeps every wire, since the kit's flavours differ only in
# their implant layers. The swap goes through odb alone, because the resizer's swap started the global router's
# bookkeeping and left the swapped cells' nets without wires (eco-4). Each failing hold path gets at most one swap
# a round, the first cell from its start whose pins keep setup_floor of setup slack. Flops, latches and clock gates
# are left out: a slower flop delays every path that it launches, and a slower clock gate delays the clock of its
# whole group, so neither is a local fix. A scan hop with no buffer on it therefore gets no swap.
set hold_target $eco_hold_target
set setup_floor 20.0
set slower {SL L L R}
set swaps {}

proc pin_setup_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

for {set round 1} {$round <= 10} {incr round} {

  # Path objects do not outlive a swap, so the paths are kept by name.
  set failing {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    set cells {}
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} { continue }
      set name [get_full_name [$pin instance]]
      if {$name ne [lindex $cells end]} { lappend cells $name }
    }
    lappend failing [list [get_full_name [get_property $path endpoint]] $cells]
  }
  if {[llength $failing] == 0} { break }

  set count 0
  foreach entry $failing {
    lassign $entry endpoint cells
    if {[get_property [get_pins $endpoint] slack_min] >= $hold_target} { continue }
    foreach name $cells {
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} { continue }
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} { continue }
      set target [[ord::get_db] findMaster $base[dict get $slower $flavour]]
      if {$target eq "NULL"} { continue }
      $inst swapMaster $target
      set setup [pin_setup_slack $cell]
      if {$setup ne "" && $setup < $setup_floor} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      lappend swaps [list $name $master [$target getName]]
      incr count
      break
    }
  }
  puts "eco: round $round, [llength $failing] hold endpoints under $hold_target ps, $count swaps"
  if {$count == 0} { break }
}
puts $summary [timing_line "hold"]
puts $summary "eco: [llength $swaps] Vt swaps for hold"
foreach swap $swaps {
  puts $summary [format "eco:   %s %s -> %s" {*}$swap]
}

# Setup repair by Vt swaps
# Route-9's detailed route read setup -0.4 ps at SS here and -2.5 ps in the final stage, where its global route had
# read +7.9 ps (route-8: +9.9 ps on the global route, +8.9 ps here and +7.3 ps in the final stage). Each path short
# of setup_target takes at most one swap a round to the next faster flavour of the same footprint, which again keeps
# every wire: the cell of the largest delay on the path that has a faster flavour, kept only if its pins' hold stays
# at the hold target or, where it was already below, does not fall. Flops, latches and clock gates are left out as
# above. The specification allows 32% SLVT; route-8 had 8.6%.
set setup_target 5.0
set faster {R L L SL}
set setup_swaps {}
proc pin_hold_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
for {set round 1} {$round <= 10} {incr round} {
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $setup_target] {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend cells [list [get_full_name [$pin instance]] [expr {$previous eq "" ? 0.0 : $arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend failing [list [get_full_name [get_property $path endpoint]] [lsort -real -decreasing -index 1 $cells]]
  }
  if {[llength $failing] == 0} { break }
  set count 0
  foreach entry $failing {
    lassign $entry endpoint cells
    if {[get_property [get_pins $endpoint] slack_max] >= $setup_target} { continue }
    foreach item $cells {
      set name [lindex $item 0]
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} { continue }
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} { continue }
      set target [[ord::get_db] findMaster $base[dict get $faster $flavour]]
      if {$target eq "NULL"} { continue }
      set hold_before [pin_hold_slack $cell]
      $inst swapMaster $target
      set hold_after [pin_hold_slack $cell]
      if {$hold_after ne "" && $hold_after < $hold_target && ($hold_before eq "" || $hold_after < $hold_before)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      lappend setup_swaps [list $name $master [$target getName]]
      incr count
      break
    }
  }
  puts "eco: setup round $round, [llength $failing] setup endpoints under $setup_target ps, $count swaps"
  if {$count == 0} { break }
}
puts $summary [timing_line after]
puts $summary "eco: [llength $setup_swaps] Vt swaps for setup"
foreach swap $setup_swaps {
  puts $summary [format "eco:   %s %s -> %s" {*}$swap]
}
puts $summary [format "eco: %d setup endpoints failing at SS, %d hold endpoints failing" \
  [llength [find_timing_paths -path_delay max -group_path_count 10000 -slack_max 0.0]] \
  [llength [find_timing_paths -path_delay min -group_path_count 10000 -slack_max 0.0]]]
close $summary

# The database has seen no extraction here, so the router's patches stay.
write_db $build/7_eco.odb
