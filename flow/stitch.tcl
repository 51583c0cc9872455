# Scan chains of mvb, stitched by location on the placed database

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
read_db $::env(BACKEND_PLACED)
source flow/common.tcl
read_sdc $::env(BACKEND_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set build $::env(BACKEND_BUILD)
set core [$block getCoreArea]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found == "NULL"} { error "stitch: library cell $name is missing" }
  return $found
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} { return $iterm }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# Walk back from a pin through buffers, inverters and clock gates to an input port.
# Returns the port name and whether the path inverts, or nothing if some other cell drives it.
proc trace_to_port {net} {
  set inverted 0
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG} { set net [[$inst findITerm CLK] getNet] }
      {^(BUF|HB)} { set net [[$inst findITerm A] getNet] }
      {^(INV|CKINV)} {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      default { return {} }
    }
  }
  return {}
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} { continue }
  set name [$inst getName]

  set clock [trace_to_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { error "stitch: the clock of $name does not trace back to a port" }
  lassign $clock port inverted
  if {$port ni {clk csr_clk}} { error "stitch: $name is clocked from port $port" }

  set enable [trace_to_port [[$inst findITerm SE] getNet]]
  if {[lindex $enable 0] ne "scan_en" || [lindex $enable 1]} {
    error "stitch: SE of $name is not driven by scan_en"
  }

  set falling [expr {($edge eq "L") != $inverted}]
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $falling]
}
foreach port {clk csr_clk} {
  if {![dict exists $domains $port]} { error "stitch: no scan flop is clocked by $port" }
}

# Regions
# A hop from the west strip into the macro strip joins flops on distant leaves of the clock tree, and the
# restitch after the tree keeps each chain's flops, so no chain may leave its region. The macro strip is cut
# into one region per macro row, each with the channels of that row and the band north of it.
set strip_west [$core xMax]
set row_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set strip_west [expr {min($strip_west, [$box xMin])}]
  lappend row_bottoms [$box yMin]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set dbu [$block getDbUnitsPerMicron]
puts [format "stitch: macro strip from x %.1f um, macro rows from y %s um" [expr {$strip_west / double($dbu)}] \
  [join [lmap bottom $row_bottoms {format %.1f [expr {$bottom / double($dbu)}]}] ", "]]

proc region_of {x y} {
  global strip_west row_bottoms
  if {$x < $strip_west} { return west }
  set row 0
  foreach bottom [lrange $row_bottoms 1 end] {
    if {$y >= $bottom} { incr row }
  }
  return "row $row"
}

set regions {}
foreach entry [dict get $domains clk] {
  dict lappend regions [region_of [lindex $entry 1] [lindex $entry 2]] $entry
}

# Chains per region
# Every region starts with one chain, and each further chain goes to the region with the longest chains at that
# point. This keeps the longest chain, which sets the shift time, as short as the regions allow.
set shares {}
dict for {region members} $regions {
  dict set shares $region 1
}
if {[dict size $shares] > 16} { error "stitch: [dict size $shares] regions hold clk flops, more than 16 chains" }
for {set spare [expr {16 - [dict size $shares]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set most 0
  dict for {region count} $shares {
    set length [expr {([llength [dict get $regions $region]] + $count - 1) / $count}]
    if {$length > $most} {
      set longest $region
      set most $length
    }
  }
  dict incr shares $longest
}

# Chain order
# Each chain takes a stripe of its region with an equal flop count, runs north along the stripe's west half and
# back south along its east half, so it starts and ends at the south side of its region. Falling-edge flops go first,
# because a falling to rising step shifts correctly and the reverse would need a lockup latch.
proc stripe_chains {entries count} {
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set chains {}
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set members [lrange $entries [expr {$stripe * $total / $count}] [expr {($stripe + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set chain [concat $north $south]
    lappend chains [concat [lsearch -all -inline -index 3 $chain 1] [lsearch -all -inline -index 3 $chain 0]]
  }
  return $chains
}

proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} { error "stitch: port $name is missing" }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Stripes of the west strip, then of the rows from south to north, go to chains 0 to 15 in the order of their
# scan_in pins.
set core_chains {}
for {set index 0} {$index < 16} {incr index} {
  lappend core_chains [list $index [pin_x "scan_in\[$index\]"]]
}
set core_chains [lmap entry [lsort -integer -index 1 $core_chains] {lindex $entry 0}]

set chains {}
set chain_regions {}
set position 0
set order [lsort -dictionary [dict keys $regions]]
foreach region [concat west [lsearch -all -inline -not -exact $order west]] {
  set count [dict get $shares $region]
  set members [dict get $regions $region]
  set lengths {}
  foreach chain [stripe_chains $members $count] {
    set index [lindex $core_chains $position]
    dict set chains $index [list clk $chain]
    dict set chain_regions $index $region
    lappend lengths [llength $chain]
    incr position
  }
  puts [format "stitch: %-6s %5d flops in %2d chains of %s" $region [llength $members] $count \
    [join [lsort -unique -integer $lengths] " or "]]
}
dict set chains 16 [list csr_clk [lindex [stripe_chains [dict get $domains csr_clk] 1] 0]]
dict set chain_regions 16 [join [lsort -unique [lmap entry [lindex [dict get $chains 16] 1] {
  region_of [lindex $entry 1] [lindex $entry 2]}]] ", "]

# Hops
set longest 0
set crossings 0
dict for {index chain} $chains {
  set previous ""
  foreach entry [lindex $chain 1] {
    lassign $entry flop x y
    set region [region_of $x $y]
    if {$previous ne ""} {
      lassign $previous previous_x previous_y previous_region
      set longest [expr {max($longest, abs($x - $previous_x) + abs($y - $previous_y))}]
      if {$region ne $previous_region} { incr crossings }
    }
    set previous [list $x $y $region]
  }
}
puts [format "stitch: longest hop %.1f um, %d hops between regions" [expr {$longest / double($dbu)}] $crossings]

# Port buffers
set buffer [master BUFx2_ASAP7_75t_L]

proc port_buffer {port_name buffer_name} {
  global block buffer core
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net == "NULL"} {
    set port_net [odb::dbNet_create $block "${buffer_name}_port"]
    $bterm connect $port_net
  }
  set inst [odb::dbInst_create $block $buffer $buffer_name]
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
  $inst setPlacementStatus PLACED
  return [list $inst $bterm $port_net]
}

# Stitching
# SI pins came from the swap on the scan_en tree. Their old nets are kept for the clean-up below.
set loose {}
set listing [open $build/scan_chains.txt w]
puts $listing "# chain clock flops inverting, then the flops from scan_in to scan_out"
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock members
  set length [llength $members]

  lassign [port_buffer "scan_in\[$index\]" "scan_in_buffer_$index"] inst bterm port_net
  [$inst findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$inst findITerm Y] connect $previous

  puts $listing "chain $index $clock $length [expr {$length % 2}]"
  foreach entry $members {
    set flop [lindex $entry 0]
    set si [$flop findITerm SI]
    if {[$si getNet] != "NULL"} {
      dict set loose [$si getNet] 1
      $si disconnect
    }
    $si connect $previous

    set qn [$flop findITerm QN]
    if {[$qn getNet] == "NULL"} {
      $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    }
    set previous [$qn getNet]
    puts $listing "  [$flop getName]"
  }

  lassign [port_buffer "scan_out\[$index\]" "scan_out_buffer_$index"] inst bterm old_net
  dict set loose $old_net 1
  $bterm disconnect
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $bterm connect $port_net
  [$inst findITerm A] connect $previous
  [$inst findITerm Y] connect $port_net

  puts [format "stitch: chain %2d on %-7s %5d flops, %-13s in %s" $index $clock $length \
    [expr {$length % 2 ? "inverting" : "non-inverting"}] [dict get $chain_regions $index]]
}
close $listing
puts "stitch: no lockup latch needed, since every chain stays in one clock domain"

# Clean-up
# Buffers of the scan_en tree that fed only SI pins, and the ties behind scan_out, are left without loads.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { return 1 }
  }
  return 0
}

set removed 0
set nets [dict keys $loose]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {[has_loads $net]} { continue }
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} { continue }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] != "NULL" && $iterm ne $driver} {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
  # By name, because the text of a handle is an address and would make the order follow the heap
  set nets [lmap name [lsort -unique [lmap net $next {$net getName}]] {$block findNet $name}]
}
puts "stitch: removed $removed buffers and ties left without loads"

global_connect

# Long scan wires get buffered
estimate_parasitics -placement
repair_design

detailed_placement
tee -quiet -variable placement_log {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_log]} {
  puts $placement_log
  error "stitch: check_placement found violations"
}

write_db $build/5_stitch.odb
