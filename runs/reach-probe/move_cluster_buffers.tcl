# Probe, outside the flow: set the cluster buffers of the north-east pile back at the centre of their loads
# (MODE=centroid) or spread along the channel at x = 139 um (MODE=channel), snapped onto rows, with no
# legalization, and write the database for `signoff run signoff/mvb.toml --only power,ir -D odb=...`.
# PROBE_ODB is the final database to read and PROBE_OUT the database to write.
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set mode $::env(MODE)
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk [$inst getName]]} continue
  lassign [$inst getLocation] x0 y0
  if {$x0 < 120000 || $y0 < 270000 || $y0 > 290000} continue
  set out [[$inst findITerm Y] getNet]
  set xs {}; set ys {}
  foreach it [$out getITerms] {
    if {[$it getInst] eq $inst} continue
    lassign [[$it getInst] getLocation] x y
    lappend xs $x; lappend ys $y
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  if {$mode eq "channel"} { set cx 139000; set cy [expr {250000 + $moved * 4500}] }
  # onto the row that holds cy, with the row's orientation, so that the rails still reach the cell
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$cy >= [$box yMin] && $cy < [$box yMax]} {
      set site [[$row getSite] getWidth]
      set cx [expr {[$box xMin] + (($cx - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $cx [$box yMin]
      break
    }
  }
  incr moved
  puts "moved [$inst getName] from $x0 $y0 to [$inst getLocation]"
}
puts "moved $moved"
write_db $::env(PROBE_OUT)
