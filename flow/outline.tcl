# Outline from a synthesized netlist: a 2:1 core at 54% utilization
#   OUTLINE_NETLIST: the netlist

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core snapped to whole sites (0.054 um) and to rows (0.27 um) in eights, so
# that both core edges lie on the M4 track grid (0.048 um) and the macros
# flush with them keep their pins on tracks. The die adds a margin of eight
# rows for the pins.
set core_area [expr {($cell_area + $macro_area) / 0.54}]
set height [expr {sqrt($core_area / 2.0)}]
set rows [expr {8 * int(round($height / 0.27 / 8.0))}]
set height [expr {$rows * 0.27}]
set sites [expr {int(ceil(2.0 * $height / 0.054))}]
set width [expr {$sites * 0.054}]
set margin 2.16
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
