# Timing at the ports of mvb through its model alone, beside the flat figures of the same corner (OpenSTA)

source flow/config.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
set setup_lib $::env(HANDOFF_SETUP_LIB)
set hold_lib $::env(HANDOFF_HOLD_LIB)
set compare_file $::env(HANDOFF_COMPARE)

# Wrapper
# The ports of the final netlist, passed straight to one instance of the model.
set netlist [open $build_dir/final.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*_ASAP7)} $line]} {
    break
  }
}
close $netlist

set wrapper [open $work/wrapper_$corner.v w]
puts $wrapper "module ${design_name}_wrapper ([join [lmap port $declarations {lindex $port 2}] {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $wrapper "  $direction $range $name;"
}
puts $wrapper "  $design_name u_$design_name ([join [lmap port $declarations {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_liberty -max $setup_lib
read_liberty -min $hold_lib
read_verilog $work/wrapper_$corner.v
link_design ${design_name}_wrapper
read_sdc $work/wrapper.sdc
set_propagated_clock [all_clocks]

# Every port of the flat run
set flat [open $work/flat_$corner.txt]
set compare [open $compare_file w]
foreach line [split [string trim [read $flat]] \n] {
  lassign $line direction check port derated bare
  set slack [get_property [get_ports $port] [dict get {setup slack_max hold slack_min} $check]]
  set model [expr {abs($slack) > 1e20 ? "none" : [format %.3f $slack]}]
  puts $compare [format "%-6s %-4s %-5s %-20s %9s %9s %9s" $corner $direction $check $port $derated $bare $model]
}
close $flat
close $compare
