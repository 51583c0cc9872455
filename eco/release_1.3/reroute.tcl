# Reroute of listed nets on mvb's routed database: the wires of each net in flow/reroute_nets.txt are
# destroyed, the global-route guides kept, and detailed routing runs again over the whole block.
# Input: 7_clocks.odb; output: 7_reroute.odb and reports/7_reroute.rpt. An empty list copies the database.

suppress_message STA 1212
set build $::env(BACKEND_BUILD)
read_db $build/7_clocks.odb
source flow/common.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/7_reroute.rpt w]
proc note {line} {
  global summary
  puts "reroute: $line"
  puts $summary $line
  flush $summary
}

set names {}
set list_file flow/reroute_nets.txt
if {[info exists ::env(REROUTE_NETS)]} { set list_file $::env(REROUTE_NETS) }
set fh [open $list_file r]
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lappend names [lindex [split $line] 0]
}
close $fh

set_routing_layers -signal M2-M7 -clock M4-M7
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: net $name of $list_file is not in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "reroute: net $name has no wire to strip"
  }
  if {[llength [$net getGuides]] == 0} {
    error "reroute: net $name has no global-route guides"
  }
  note "strip $name ([llength [$net getGuides]] guides)"
  odb::dbWire_destroy $wire
}

if {[llength $names] > 0} {
  detailed_route -output_drc $reports/7_reroute_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/7_reroute_antennas.rpt]
  note "antenna violations: $antennas"
  if {$antennas > 0} {
    error "reroute: $antennas antenna violations after detailed route"
  }
}
if {![design_is_routed]} {
  error "reroute: some nets are left unrouted"
}
note "nets rerouted: [llength $names]; all nets routed"
close $summary
write_db $build/7_reroute.odb
