# Power grid of mvb, from the M1 rails up to the M9 bump mesh
#
# Layer  Use                     Width um  Pitch um  Net spacing um
# M1/M2  rails under every row   0.018     0.54      (follow pins)
# M5     straps, macro M4 pins   0.120     10.80     0.312
# M6     straps off macro rows   0.288     10.80     0.672
# M7     straps                  0.544     10.80     1.600
# M8     mesh                    1.600     10.00     3.400
# M9     mesh under the bumps    1.600     10.00     3.400
#
# Bumps sit on a 50 um array from (25, 25) and alternate VDD and VSS along rows and columns. Any 16 um pad
# therefore covers at least one M9 strap of its own net.

source flow/config.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 must stay free for signals over the macro strip, so each macro row gets a temporary M6 obstruction
# that the grid generator cuts its straps at.
set m6 [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]
set strip_west [$core xMax]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set strip_west [expr {min($strip_west, [$box xMin])}]
  dict set rows [$box yMin] [$box yMax]
}
set keep_out [expr {round(1.08 * $dbu)}]
set obstructions {}
dict for {y_low y_high} $rows {
  lappend obstructions [odb::dbObstruction_create $block $m6 \
    [expr {$strip_west - $keep_out}] [expr {$y_low - $keep_out}] \
    [$core xMax] [expr {$y_high + $keep_out}]]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.312 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro pins
define_pdn_grid -name macros -macro -cells fakeram_256x128 -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# Supply checks
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      error "pdn: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    error "pdn: $net grid check failed: $message"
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
