# Close view of the spares that ECO 2 uses, with the nets it routed
#   PICTURE_DEF, PICTURE_PNG, ECO2_USED (spare list), ECO2_NETS_ROUTED

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area: the used spares and every pin of the routed nets, with a margin
set xs {}
set ys {}
foreach name [split [string trim [read [open $::env(ECO2_NETS_ROUTED)]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  gui::select Net $name "" "" 0 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
foreach line [split [read [open $::env(ECO2_USED)]] "\n"] {
  set name [string trim $line]
  if {$name eq {} || [string match #* $name]} {
    continue
  }
  gui::select Inst $name "" "" 0 0
}
set margin [expr {3 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]

# Cells and the changed nets only: other signal wires, supplies and the
# upper layers are left out
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -width 1200 -area $area {*}$options $::env(PICTURE_PNG)
