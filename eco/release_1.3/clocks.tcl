# Clock cells of mvb on the routed database: cells moved off IR hot spots, and the block routed again

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
suppress_message EST 27
set build $::env(BACKEND_BUILD)
read_db $build/7_route.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set summary [open $reports/7_clocks.rpt w]
proc note {line} {
  global summary
  puts "clocks: $line"
  puts $summary $line
}

# Mean of the early and late rise arrival of clk at a pin, in ps, at one corner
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
  if {[llength $times] == 0} { error "clocks: no clk arrival at [get_full_name $pin] at $corner" }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Sinks: flop clock pins and the SRAMs with their buffers
set flop_pins {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend flop_pins $pin }
}
set srams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} { continue }
  set net [[$inst findITerm clk] getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match sram_clock_buffer_* [$buffer getName]]} {
    error "clocks: [$inst getName] is not driven by an SRAM clock buffer"
  }
  lappend srams [list $inst $buffer [get_pins [$inst getName]/clk]]
}

proc flop_range {corner} {
  global flop_pins
  set arrivals [lmap pin $flop_pins {clk_arrival $pin $corner}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

proc sram_arrivals {corner} {
  global srams
  return [lmap sram $srams {clk_arrival [lindex $sram 2] $corner}]
}

# Worst hold slack in ps over an SRAM's data inputs
proc sram_input_hold {inst} {
  set worst ""
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} { continue }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Routed timing before any change
# This session's extraction drops the router's patches from the database in memory, which does no harm here,
# since every signal wire is routed again below.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $build/7_clocks_before.spef
write_spef $spef_file
foreach corner {SS FF} {
  read_spef -corner $corner $spef_file
}
file delete $spef_file
sta::worst_slack_cmd max
set routed [dict create]
foreach corner {SS FF} {
  dict set routed $corner flops [flop_range $corner]
  dict set routed $corner srams [sram_arrivals $corner]
}
lassign [dict get $routed SS flops] flop_min flop_max flop_mean
note [format "before: SS flops %.1f to %.1f ps, FF flops %.1f to %.1f ps" $flop_min $flop_max \
  {*}[lrange [dict get $routed FF flops] 0 1]]
foreach sram $srams ss [dict get $routed SS srams] ff [dict get $routed FF srams] {
  note [format "before: %-36s on %-22s SS %6.1f FF %6.1f ps, input hold %5.1f ps" [[lindex $sram 0] getName] \
    [[[[lindex $sram 1] findITerm A] getNet] getName] $ss $ff [sram_input_hold [lindex $sram 0]]]
}

# Placement estimates
# A move is judged by the change it makes in the placement estimate of its sinks' clock arrival.
set_propagated_clock [all_clocks]
proc estimate {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
estimate
set estimated [dict create]
foreach corner {SS FF} {
  dict set estimated $corner [sram_arrivals $corner]
}

global_route -start_incremental

# Moves off the hot spots
# flow/clock_moves.txt gives each clock cell that was a hot spot's worst instance a spot, from the drop maps of
# the last signed-off database. The cell goes to the nearest legal place with every other cell locked. It keeps
# its move only while its sinks' estimated clock arrivals stay within move_limit ps of where they were at SS,
# and, for a cell that drives flops, inside the flops' estimated range. The limit is the hold margin that the
# ECO stage after this one repairs to, so a sink moved by it is still seen there. SRAM clocks are not rehung
# here: clocks-3 judged rehung SRAM clocks by the placement estimate, and after routing they came up to 24 ps
# from it (bank 7 at 267.2 ps against 243.3 estimated, bank 6 at 229.9 against 250.2).
set move_limit 5.0
set moves_file flow/clock_moves.txt
set handle [open $moves_file]
set moves {}
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} { continue }
  if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
    error "clocks: cannot parse '$line' in $moves_file"
  }
  lappend moves $line
}
close $handle
if {[llength $moves] == 0} { error "clocks: $moves_file lists no move" }

# Legal place for one cell nearest to x, y (dbu), with every other cell locked
proc place_alone {inst x y} {
  set locked {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  $inst setLocation $x $y
  detailed_placement
  foreach other $locked { $other setPlacementStatus PLACED }
}

set estimated_flops [flop_range SS]
foreach move $moves {
  lassign $move name spot_x spot_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clocks: $moves_file names $name, which the database does not hold" }
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
  set sinks {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [sta_pin $iterm] }
  }
  set sram_buffer [string match sram_clock_buffer_* $name]
  set before [lmap pin $sinks {clk_arrival $pin SS}]
  lassign [$inst getLocation] old_x old_y

  place_alone $inst [expr {round($spot_x * $dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($spot_y * $dbu) - [[$inst getMaster] getHeight] / 2}]
  lassign [$inst getLocation] new_x new_y

  estimate
  set after [lmap pin $sinks {clk_arrival $pin SS}]
  set shift [tcl::mathfunc::max {*}[lmap a $after b $before {expr {abs($a - $b)}}]]
  set kept 1
  if {$shift > $move_limit || (!$sram_buffer && ([tcl::mathfunc::min {*}$after] < [lindex $estimated_flops 0] ||
      [tcl::mathfunc::max {*}$after] > [lindex $estimated_flops 1]))} {
    place_alone $inst $old_x $old_y
    estimate
    set kept 0
  }
  note [format "move: %-40s from %.2f %.2f to %.2f %.2f um, its sinks moved by up to %.1f ps at SS: %s" $name \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$new_x / double($dbu)}] \
    [expr {$new_y / double($dbu)}] $shift [expr {$kept ? "kept" : "undone"}]]
}

foreach corner {SS FF} {
  set moved [lmap now [sram_arrivals $corner] was [dict get $estimated $corner] then [dict get $routed $corner srams] {
    expr {$then + $now - $was}
  }]
  note [format "estimate: %s SRAMs %.1f to %.1f ps (routed before plus the change)" $corner \
    [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
}

# Global route of the changed nets
global_route -end_incremental -congestion_report_file $reports/7_clocks_congestion.rpt
tee -quiet -variable placement_log {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_log]} {
  puts $placement_log
  error "clocks: check_placement found violations"
}

# Detailed route of the whole block
# An incremental detailed route from this database stopped on a pin without an access point on a net that was
# not touched (DRT-1231), after 8 minutes and at 39 GB. Every signal wire is therefore removed, the guides kept,
# and the block routed again as in the route stage (40.9 GB at its peak there).
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
note "route: $removed signal nets stripped of their wires"
close $summary
write_db $build/7_clocks_groute.odb

detailed_route -output_drc $reports/7_clocks_drc.rpt -output_maze $build/7_clocks_maze.log \
  -drc_report_iter_step 5 -verbose 1

set antennas [check_antennas -report_file $reports/7_clocks_antennas.rpt]
if {$antennas > 0} {
  error "clocks: $antennas antenna violations after detailed route"
}
if {![design_is_routed]} {
  error "clocks: some nets are left unrouted"
}

write_db $build/7_clocks.odb
