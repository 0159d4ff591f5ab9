# After the rough placement: spare groups, then scan stitching
# The pins are fixed, so the flow skipped the rough placement
set block [ord::get_db_block]
set placed 0
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr total
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < $total / 2} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
