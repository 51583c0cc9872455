# Scan flop swap of mvb, ahead of placement (chains are stitched after placement)

source flow/config.tcl
read_db $build_dir/3_pdn.odb
suppress_message STA 1111
suppress_message STA 1140
source flow/common.tcl

set block [ord::get_db_block]

# Synchronizer instances
# Synthesis flattens the design, so the instance names of mvb_sync and mvb_reset_sync are taken from the RTL
# and matched as a hierarchy level of each flop name.
set sync_names {}
foreach file $::env(RTL_FILES) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match instance} [regexp -all -inline {\mmvb_(?:reset_)?sync\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $instance
  }
}
set sync_names [lsort -unique $sync_names]
if {[llength $sync_names] == 0} {
  error "scan: no mvb_sync or mvb_reset_sync instance found in the RTL"
}
puts "scan: synchronizer instances [join $sync_names {, }]"

proc is_synchronizer {name} {
  global sync_names
  set levels [split [string map {\\ {}} $name] ./]
  foreach instance $sync_names {
    if {[lsearch -exact [lrange $levels 0 end-1] $instance] >= 0} { return 1 }
  }
  return 0
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found == "NULL"} { error "scan: library cell $name is missing" }
  return $found
}

# Scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en == "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# The SE pin of every swapped flop and SI pin for now are both held by scan_en, which is low in functional
# operation. Flops with an asynchronous reset have no scan twin, so they get an AO22 mux in front of D.
set scan_en_bar [odb::dbNet_create $block scan_en_bar]
set scan_en_inverter [odb::dbInst_create $block [master INVx2_ASAP7_75t_R] scan_en_inverter]
[$scan_en_inverter findITerm A] connect $scan_en
[$scan_en_inverter findITerm Y] connect $scan_en_bar

set sync_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && [is_synchronizer [$inst getName]]} {
    dict set sync_flops $inst 1
  }
}

# The second flop of mvb_sync is named after the parent's wire on its output, so it is found by structure
# instead: the only load of a synchronizer flop, through buffers and inverters, on the same clock.
proc flop_loads {inst} {
  set loads {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} { lappend loads port }
  }
  return $loads
}

foreach inst [dict keys $sync_flops] {
  set loads [flop_loads $inst]
  if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} { continue }
  set load [[lindex $loads 0] getInst]
  if {[regexp {^DFF} [[$load getMaster] getName]] && [[lindex $loads 0] getMTerm] eq [[$load getMaster] findMTerm D] &&
      [[$load findITerm CLK] getNet] == [[$inst findITerm CLK] getNet]} {
    dict set sync_flops $load 1
  }
}

set swapped 0
set inverted 0
set muxed 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L|ASRH)Q(N?)x(\d)(_ASAP7_75t_\w+)$} $cell -> edge negated drive suffix]} { continue }
  if {[dict exists $sync_flops $inst]} {
    lappend kept $name
    continue
  }

  if {$edge eq "ASRH"} {
    set d_net [[$inst findITerm D] getNet]
    set mux_net [odb::dbNet_create $block "${name}_scan_d"]
    set mux [odb::dbInst_create $block [master AO22x1$suffix] "${name}_scan_mux"]
    [$mux findITerm A1] connect $d_net
    [$mux findITerm A2] connect $scan_en_bar
    [$mux findITerm B1] connect $scan_en
    [$mux findITerm B2] connect $scan_en
    [$mux findITerm Y] connect $mux_net
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $mux_net
    incr muxed
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set scan [odb::dbInst_create $block [master SDF${edge}x${drive}${suffix}] "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan rename $name

  # SDFH and SDFL have only QN, so a flop with Q takes an inverter on D.
  if {$negated eq ""} {
    set d_bar [odb::dbNet_create $block "${name}_d_bar"]
    set inverter [odb::dbInst_create $block [master INVx1$suffix] "${name}_d_inverter"]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $d_bar
    [$scan findITerm D] connect $d_bar
    [$scan findITerm QN] connect [dict get $nets Q]
    incr inverted
  } else {
    [$scan findITerm D] connect [dict get $nets D]
    [$scan findITerm QN] connect [dict get $nets QN]
  }
  [$scan findITerm CLK] connect [dict get $nets CLK]
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect $scan_en
  incr swapped
}

puts "scan: $swapped flops swapped ($inverted with an inverter on D), $muxed with a scan mux, [llength $kept] synchronizer flops kept"
foreach name $kept { puts "scan: kept $name" }

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Every flop outside the synchronizers must now be a scan flop or sit behind a scan mux.
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)Q} $cell] && [lsearch -exact $kept [$inst getName]] < 0} {
    error "scan: [$inst getName] ($cell) is still a plain flop"
  }
}

read_sdc $::env(PNR_SDC)
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp -nocase {unconstrained endpoint} $setup_log]} {
  puts $setup_log
  error "scan: the netlist has unconstrained endpoints after the swap"
}

write_db $build_dir/3_scan.odb
write_verilog $build_dir/3_scan.v
