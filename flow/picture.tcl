# Layout picture of a stage from its DEF
#   PICTURE_DEF, PICTURE_PNG, and PICTURE_ZOOM_PNG for a close view of one
#   spare group

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros without the wires, so that the spare groups show
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}

# Spare groups highlighted. Highlights need the viewer, which draws an
# empty picture unless it is given the area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::select Inst spare_group_* "" "" 0 0
save_image -width 1600 -area $area {*}$options $::env(PICTURE_PNG)

if {[info exists ::env(PICTURE_ZOOM_PNG)]} {
  set group [$block findInst spare_group_20_flop_1]
  if {$group eq "NULL"} {
    error "picture: no spare group 20 to zoom on"
  }
  set box [$group getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  save_image -width 800 -area [list [expr {$x - 8}] [expr {$y - 4}] [expr {$x + 8}] [expr {$y + 4}]] \
    {*}$options $::env(PICTURE_ZOOM_PNG)
}
