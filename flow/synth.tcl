# Synthesis of mvb onto ASAP7 (yosys -c flow/synth.tcl)
yosys -import
source flow/config.tcl

file mkdir $build_dir

# cell and macro views
set cell_libs [liberty_files $synth_corner]
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $macro_names {
  read_liberty -lib $lib_dir/$macro.lib
}

# RTL
read_slang --keep-hierarchy --ignore-assertions --top $design_name {*}$::env(RTL_FILES)
hierarchy -check -top $design_name
setattr -unset init

# Slang gives every clock gate instance a module of its own. Point them back at one type so the
# wrapper's techmap replaces each with the ICG cell.
chtype -set mvb_clock_gate t:mvb_clock_gate$*
techmap -map $clock_gate_map t:mvb_clock_gate
hierarchy -top $design_name

# Keep one module per unit instance for the cell report and flatten everything below them
foreach {instance module} $synth_units {
  setattr -mod -set keep_hierarchy 1 $module\$*
}
flatten

# generic synthesis
# These are the coarse and fine steps of Yosys's synth, written out to drop FSM extraction and give
# every opt -keepdc. Registers are marked keep after proc so that opt_merge leaves equal registers
# apart (the port reset synchronizer, lane and BIST pipe stages), and -keepdc stops opt_dff from
# tying an unreset register to the value it loads (the frontier valid bits). The RTL comparison
# then finds a partner for every register.
hierarchy -check -top $design_name
yosys proc
setattr -set keep 1 {t:$*dff*} {t:$*dlatch*} {t:$sr}
check
opt_expr -keepdc
opt_clean
opt -keepdc -nodffe -nosdff
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
# The memory passes of "memory -nomap" without opt_mem, which drops a constant bit lane of a memory and renumbers
# the bits above it, so that the flops of a word keep the RTL's bit numbers.
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_dff
opt_clean
memory_share
opt_mem_widen
opt_clean
memory_collect
opt_clean

opt -keepdc -fast -full
memory_map
opt -keepdc -full
techmap
opt -keepdc -fast
hierarchy -check
check
chformal -remove
delete t:\$print
opt -keepdc -purge

# Constant lane registers
# The lanes' multiplier carry rows and position fields have bits that always load zero. Kept as flops, they
# hide those zeros from the adders behind them, which then miss timing (the round adder by 59 ps when placed),
# so these registers alone are folded into their constants.
opt mvb_lane*

# Split the register buses and name each flop after its output before mapping, so the
# netlist keeps the RTL's register names.
splitnets
yosys rename -wire t:*DFF*

# flops, LVT only
set flop_libs [lsearch -all -inline $cell_libs *SEQ_[lindex $vt_flavours 0]_*]
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap {*}[concat {*}[lmap lib $flop_libs {list -liberty $lib}]] {*}$dont_use
opt
setundef -zero

# logic
set logic_libs [lsearch -all -inline -not $cell_libs *SEQ_*]
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel
abc -D $synth_delay_ps -constr $constraints {*}[concat {*}[lmap lib $logic_libs {list -liberty $lib}]] {*}$dont_use
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer
splitnets
opt_clean -purge

# cells per unit
set stat_libs [concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
foreach macro $macro_names {
  lappend stat_libs -liberty $lib_dir/$macro.lib
}

set report [open $build_dir/synth_units.rpt w]
puts $report [format "%-14s %9s %8s %12s" unit instances cells area_um2]
set total_cells 0
set total_area 0.0
set unit_instances 0
foreach {instance module} [concat $synth_units [list top $design_name]] {
  set pattern [expr {$module eq $design_name ? $module : "$module\$*"}]
  set text [tee -q -s result.string stat {*}$stat_libs $pattern]
  set copies [llength [regexp -all -inline {=== } $text]]
  set cells 0
  foreach {match count} [regexp -all -inline {(?n)^ +(\d+) +\S+ +cells$} $text] {
    incr cells $count
  }
  set area 0.0
  foreach {match value} [regexp -all -inline {Chip area for module[^:]*: +([0-9.]+)} $text] {
    set area [expr {$area + $value}]
  }
  if {$module eq $design_name} {
    incr cells -$unit_instances
  } else {
    incr unit_instances $copies
  }
  puts $report [format "%-14s %9d %8d %12.1f" $instance $copies $cells $area]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-14s %9s %8d %12.1f" total "" $total_cells $total_area]
close $report

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hierarchy -top $design_name
set text [tee -q -s result.string stat {*}$stat_libs]
set channel [open $build_dir/synth_stat.rpt w]
puts $channel [string range $text [string first "===" $text] end]
close $channel

# Vt mix of the standard cells
set flavour_cells {}
foreach {match count tag} [regexp -all -inline {(?n)^ +(\d+) +\S+ +\S+_ASAP7_75t_([A-Z]+)$} $text] {
  dict incr flavour_cells $tag $count
}
set cells [tcl::mathop::+ {*}[dict values $flavour_cells]]
set report [open $build_dir/synth_units.rpt a]
foreach {vt tag} $vt_cell_tags {
  set count [expr {[dict exists $flavour_cells $tag] ? [dict get $flavour_cells $tag] : 0}]
  puts $report [format "%-14s %9s %8d %11.1f%%" $vt "" $count [expr {100.0 * $count / $cells}]]
}
close $report

tee -q -o $build_dir/synth_check.rpt check -mapped -assert
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
