# Share of SLVT cells in a placed or routed mvb database

set limit 32.0
if {[catch {
  set odb [expr {[info exists ::env(BACKEND_ODB)] ? $::env(BACKEND_ODB) : "build/mvb/final.odb"}]
  read_db $odb

  # Logic cells by flavour, leaving out macros, taps, fill and decap
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      error "cell [$master getName] has no Vt flavour in its name"
    }
    dict incr counts $flavour
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} { error "no logic cells in $odb" }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
} message]} {
  puts "FAIL slvt_share: cannot run: $message"
  exit 1
}

puts [format "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share > $limit} {
  puts [format "FAIL slvt_share: SLVT is %.1f%% of cells, above the specification's %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS slvt_share: SLVT is %.1f%% of cells, within the specification's %.0f%%" $share $limit]
exit 0
