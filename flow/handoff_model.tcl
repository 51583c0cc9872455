# Timing model of mvb at one corner, with the clock facts and the flat timing at its ports for the model check

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
source flow/config.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work

read_db $build_dir/final.odb

# One corner per session. With several, the model takes the slowest clock-to-output at every corner.
define_corners $corner
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
read_spef $build_dir/final.spef
read_sdc $work/model.sdc
set_propagated_clock [all_clocks]

# Clock facts
# The mean arrival is the one the block's port budgets count from.
source /opt/signoff/sdc.tcl
set facts [open $work/facts_$corner.txt w]
foreach clock {clk csr_clk} {
  puts $facts [format "latency %s %s %.1f" $corner $clock [mean_clock_arrival $clock]]
}
close $facts

# Flat timing at the ports
# Every port's worst setup and hold slack, with the block's derates and without. The model check and the arc
# edits compare the model against the derated figures.
set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
set clock_ports {clk csr_clk}

# The worst slack through a port, which is the worst over its paths, from the timing graph. A port that reaches
# no cell (reserved request and data bits) reads minus its port delay there, so it is marked as having no path.
proc port_slacks {ports clock_ports} {
  set block [ord::get_db_block]
  set slacks {}
  foreach port $ports {
    if {$port in $clock_ports} continue
    set net [[$block findBTerm $port] getNet]
    set connected [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property [get_ports $port] $property]
      dict set slacks $port $check [expr {!$connected || abs($slack) > 1e20 ? "none" : [format %.3f $slack]}]
    }
  }
  return $slacks
}

set derated [port_slacks $ports $clock_ports]
unset_timing_derate
set bare [port_slacks $ports $clock_ports]

set flat [open $work/flat_$corner.txt w]
dict for {port checks} $derated {
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]
  dict for {check slack} $checks {
    puts $flat [format "%s %s %s %s %s" $direction $check $port $slack [dict get $bare $port $check]]
  }
}
close $flat

# The raw model reads both sides from the late path without derates. flow/handoff_arcs.py moves its arcs onto
# the flat figures above.
write_timing_model -library_name mvb_$corner -cell_name $design_name $work/raw_$corner.lib

