# Read the virus SAIF back into the final netlist and compare its power with the sign-off Tcl activity (OpenSTA)

source flow/config.tcl
set corner [expr {[info exists ::env(CHECK_SAIF_CORNER)] ? $::env(CHECK_SAIF_CORNER) : "TT"}]
set saif $::env(CHECK_SAIF)
set activity $::env(CHECK_SAIF_ACTIVITY)
set netlist [expr {[info exists ::env(CHECK_SAIF_NETLIST)] ? $::env(CHECK_SAIF_NETLIST) : "$build_dir/final.v"}]

# Rates are kept to 6 digits and every count is rounded to a whole toggle and a whole ns, which moves
# the total by far less than 0.1 %. Anything above 1 % is a lost or misread pin, not rounding.
set power_limit_pct 1.0
set annotated_limit 0.99

proc fail {message} {
  puts "FAIL check_saif: $message"
  exit 1
}

foreach lib [liberty_files $corner] {
  read_liberty $lib
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $netlist
link_design $design_name
read_sdc constraints/mvb_func.sdc

# entries the sign-off wrote
namespace eval ::so {}
set entries 0
set source_file [open $activity]
while {[gets $source_file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} { incr entries }
}
close $source_file

# design_power lists internal, switching, leakage and total for the whole design first
proc total_power {} {
  return [lindex [sta::design_power [sta::cmd_scene]] 3]
}

# SAIF first
# The sign-off file sets every pin the SAIF can set, so sourcing it second replaces the SAIF activity entirely.
# with_output_to_variable runs its body in its own scope and keeps any error to itself
set result [with_output_to_variable saif_log [list read_saif -scope $design_name $saif]]
puts -nonewline $saif_log
if {![regexp {Annotated (\d+) pin activities} $saif_log -> annotated]} {
  fail "read_saif gave no count of annotated pins: [string trim "$saif_log $result"]"
}
set saif_power [total_power]
puts "SAIF"
report_power -digits 6

source $activity
set tcl_power [total_power]
puts "Tcl activity"
report_power -digits 6

# verdict
set difference [expr {100.0 * ($saif_power - $tcl_power) / $tcl_power}]
puts [format "check_saif: corner %s, netlist %s" $corner $netlist]
puts [format "check_saif: read_saif annotated %d pins and ports of the %d in the Tcl activity" $annotated $entries]
puts [format "check_saif: total power %.6g W with the SAIF, %.6g W with the Tcl activity, difference %+.4f %%" \
  $saif_power $tcl_power $difference]

if {$annotated < $annotated_limit * $entries} {
  fail [format "read_saif annotated %d pins and ports, fewer than %.0f %% of the %d in the Tcl activity" \
    $annotated [expr {100 * $annotated_limit}] $entries]
}
if {abs($difference) > $power_limit_pct} {
  fail [format "total power with the SAIF differs by %+.4f %%, more than %.1f %%" $difference $power_limit_pct]
}
puts "PASS check_saif"
