# Broken copies of the placed mvb for the floorplan check

source flow/config.tcl
read_db $build_dir/4_dpl.odb
set block [ord::get_db_block]

# Bank 1 of the collocated row turned R90 about its own corner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[1\\?\]} [$inst getName]]} {
    set macro $inst
    break
  }
}
set orient [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
write_db $::env(FAULT_OUT)/rotated_macro.odb
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setPlacementStatus FIRM

# hub_req_valid moved from the north edge to the middle of the west edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm hub_req_valid] getBPins] 0]
foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
set y [expr {[$die yMax] / 2 + 1000}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [$die xMin] $y [expr {[$die xMin] + 400}] [expr {$y + 24}]
write_db $::env(FAULT_OUT)/pin_side.odb

# Die widened by one site, as a floorplan sized from the synthesized area would do
set die_box [$block getDieArea]
$block setDieArea [odb::new_Rect [$die_box xMin] [$die_box yMin] [expr {[$die_box xMax] + 54}] [$die_box yMax]]
write_db $::env(FAULT_OUT)/resized_die.odb
$block setDieArea $die_box
