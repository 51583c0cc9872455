# Fill, final views, reports and GDS of mvb

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set build $::env(BACKEND_BUILD)
read_db $build/7_eco.odb
source flow/common.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Fill
# Plain fillers only, because decap cells carry M1 that can break spacing to the routed wires. The placer
# wants fillers of each Vt flavour to match the implant of their neighbours.
set fillers {}
foreach vt $vt_flavours {
  set tag [dict get $vt_cell_tags $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect

tee -quiet -variable placement_log {check_placement -verbose}
if {[regexp {DPL-\d+} $placement_log]} {
  puts $placement_log
  error "final: check_placement found violations"
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "final: [$inst getName] is not placed" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      error "final: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
if {![design_is_routed]} {
  error "final: some nets are left unrouted"
}

# Net names
# The tree stage names its leaf and scan_en buffers after their output nets, and Verilog forbids a net and an
# instance of one name in a module, so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# Views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v

# Parasitics, read once for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
# The SDC comes after the parasitics, so that its port budgets count from the register nearest the routed mean
# clock arrival (see flow/eco.tcl).
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)

# Reports
set summary [open $reports/8_final_timing.rpt w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set line [format "%s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  puts "final: $line"
  puts $summary $line
}
close $summary
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/8_final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.rpt
tee -file $reports/8_final_area.rpt {report_design_area}
tee -file $reports/8_final_area.rpt -append {report_cell_usage -verbose}

# GDS
# KLayout reads the DEF with the platform's layer map, replaces each cell's LEF view by its layout from the
# kit's GDS and keeps the cells as instances. The LEFs are given with full paths, because the paths in the
# platform's technology file count from the DEF's folder and a miss there only drops the vias with a warning.
# The SRAM macros have no layout in the kit and stay empty.
set stream_script $build/final_stream.py
set channel [open $stream_script w]
puts $channel {import re
import sys
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# DEF pins are metal, but the reader puts them on the pin purpose alone, and the routed wire covers only part of
# each. They go on the drawn layer too, so that the top can land anywhere on a pin of the abstract.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.find_layer(info.layer, 0)
        if drawn is None:
            drawn = layout.insert_layer(pya.LayerInfo(info.layer, 0))
        top.shapes(drawn).insert(top.shapes(index))

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and not re.fullmatch(empty_allowed, cell.name)]
if missing:
    print("stream: cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    print("stream: cells outside the top: " + " ".join(sorted(orphans)))
    sys.exit(1)

result.write(gds_file)
print("stream: wrote %s with %d cells" % (gds_file, result.cells()))
}
close $channel

set lefs [concat [list $tech_lef] [cell_lefs] [lmap macro $macro_names {format %s/lef/%s.lef $platform_dir $macro}]]
set gds_files [lmap vt $vt_flavours {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [dict get $vt_cell_tags $vt]}]
exec klayout -zz -r $stream_script \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join $lefs] \
  -rd def_file=$build/final.def \
  -rd gds_files=[join $gds_files] \
  -rd design=$design_name \
  -rd empty_allowed=[join $macro_names |] \
  -rd gds_file=$build/final.gds >@ stdout 2>@ stderr
