# Power grid of mvb, from the M1 rails up to the M9 bump mesh, and the bump feed points for signoff
#
# Layer  Use                        Width um  Pitch um  Net spacing um
# M1/M2  rails under every row      0.018     0.54      (follow pins)
# M5     straps, SRAM M4 pins       0.120     5.40      0.312
# M6     straps                     0.288     5.40      0.672
# M7     straps                     0.544     10.80     1.600   (5.40 beyond the bump array)
# M8     mesh                       2.000     6.00      1.000
# M9     mesh under the bumps       2.000     10.00     3.000
#
# The grid is uniform over the whole core, the SRAM columns and their channels included, so every cell row and
# every SRAM pin stripe is at most 2.7 um of M5 away from an M6 strap. The grid commands are in pdn_grid.tcl,
# which can also be sourced on a placed or routed database.
#
# Bumps sit on a 50 um array from (25, 25) and alternate VDD and VSS along rows and columns. Any 16 um pad
# therefore covers at least one M9 strap of its own net.

source flow/config.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/pdn_grid.tcl
source flow/pdn_straps.tcl
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    error "pdn: $net grid check with the extra straps failed: $message"
  }
}

# Bump feed points for signoff, three on each M9 strap of the bump's own net under its 16 um pad
set die [$block getDieArea]
set sources [open $build_dir/3_pdn_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  for {set column 0} {25.0 + 50 * $column + 8 <= [$die xMax] / double($dbu)} {incr column} {
    for {set row 0} {25.0 + 50 * $row + 8 <= [$die yMax] / double($dbu)} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net eq "VDD")} { continue }
      set bump_x [expr {25.0 + 50 * $column}]
      set bump_y [expr {25.0 + 50 * $row}]
      set found 0
      foreach strap $straps {
        lassign $strap x y_low y_high
        if {abs($x - $bump_x) > 8.0} { continue }
        foreach dy {-6.0 0.0 6.0} {
          set y [expr {$bump_y + $dy}]
          if {$y >= $y_low && $y <= $y_high} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            incr found
          }
        }
      }
      if {$found == 0} {
        error "pdn: the $net bump at ($bump_x, $bump_y) lands on no M9 strap of its net"
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $sources

write_db $build_dir/3_pdn.odb
