# Timing-driven global placement of mvb

source flow/config.tcl
read_db $build_dir/3_scan.odb
suppress_message STA 1111
suppress_message STA 1140
source flow/common.tcl
set block [ord::get_db_block]

# Constraints
tee -quiet -variable sdc_log [list read_sdc $::env(PNR_SDC)]
if {[regexp {WARNING STA-} $sdc_log]} {
  puts $sdc_log
  error "place_global: the SDC does not apply cleanly (a constraint matches nothing or the wrong object)"
}
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp -nocase {unconstrained endpoint} $setup_log]} {
  puts $setup_log
  error "place_global: the netlist has unconstrained endpoints"
}

# Synthesis leaves one tie cell per constant, which would pull every constant pin (such as SETN of the
# reset flops) onto one long net. Each load gets its own tie instead.
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
}
global_connect

# Macros and supplies
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ni {R0 MY} ||
        [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "place_global: macro [$inst getName] is not fixed inside the core in orientation R0 or MY"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "place_global: macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      error "place_global: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
if {[llength $macros] != 12} {
  error "place_global: expected twelve macros, found [llength $macros]"
}

set_routing_layers -signal M2-M7 -clock M2-M7

# Every data input and output is registered, so port buffers only decouple the pins from the long edge wires.
buffer_ports

global_placement -timing_driven -density $::env(PNR_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_wns
report_tns

write_db $build_dir/4_gpl.odb
