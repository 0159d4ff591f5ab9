# Sakata-MLE power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Macro masters by kind
set way_masters {}
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match fakeram_* $name]} {
    lappend way_masters $name
  } elseif {[string match fakeregfile_* $name]} {
    lappend bank_masters $name
  } else {
    utl::error PDN 901 "macro master $name has no grid in this script"
  }
}
set way_masters [lsort -unique $way_masters]
set bank_masters [lsort -unique $bank_masters]
if {$way_masters == {} || $bank_masters == {}} {
  utl::error PDN 902 "expected table ways and register files, found {$way_masters} {$bank_masters}"
}

# Core grid
# M8 and M9 are 2 um wide at 1 um spacing, the widest and closest that the
# deck takes, so each net covers a third of both layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 0.5 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.376 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5

# Register-file field
# The register files and the reservation logic and tracker between them draw
# about twice the die's average current per area, and every clock buffer of
# the field sits in it. The drop at a clock buffer is the sum of both rails,
# and at the buffers above and below the bank rows most of it built up in
# the rails, the M2 to M5 stacks and the M5 to M7 straps. From 4 um west of
# the westmost register file to the core's east edge the field therefore
# gets a second set of M5 and M7 straps half a pitch from the first, and the
# two bank rows, with 10 um above and below, a second set of M6 straps. The
# new M5 straps keep 2 um off the register files' pin edges, so M5 feeds the
# rails every 1.344 um between the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_y0 + $core_y1) / 2}]
set file_margin 2.0
set halo 0.5

# West and east edge of each macro of the given masters, widened by the
# halo, and by file_margin on the side where its signal pins lie
proc macro_spans {block masters pin_margin halo} {
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pins
    }
    set west_margin $halo
    set east_margin $halo
    if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
      set west_margin $pin_margin
    } else {
      set east_margin $pin_margin
    }
    lappend spans [list [expr {[$box xMin] / double($dbu) - $west_margin}] [expr {[$box xMax] / double($dbu) + $east_margin}]]
  }
  return [lsort -real -index 0 $spans]
}

# A second set of M5 straps per net, half a pitch from the core grid's,
# between low and high
proc second_m5 {core_x0 low high where} {
  set strap_pitch 2.688
  if {$high - $low < $strap_pitch} return
  set offset [expr {0.3 + $strap_pitch / 2}]
  set offset [expr {$offset + ceil(($low - $core_x0 - $offset) / $strap_pitch) * $strap_pitch}]
  set count [expr {int(floor(($high - $core_x0 - $offset) / $strap_pitch)) + 1}]
  if {$core_x0 + $offset + ($count - 1) * $strap_pitch + 0.312 > $high} {
    incr count -1
  }
  if {$count < 1} return
  puts [format "grid: %d more M5 straps per net %s from x %.3f between %.3f and %.3f" \
    $count $where [expr {$core_x0 + $offset}] $low $high]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset \
    -number_of_straps $count -snap_to_grid
}

set file_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $bank_masters} continue
  set box [$inst getBBox]
  lappend file_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set file_spans [macro_spans $block $bank_masters $file_margin $halo]
set field_x0 [expr {[tcl::mathfunc::min {*}[lmap box $file_boxes { lindex $box 0 }]] - 4.0}]
set south_top [tcl::mathfunc::max {*}[lmap box $file_boxes { expr {[lindex $box 1] < $core_middle ? [lindex $box 3] : $core_y0} }]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $file_boxes { expr {[lindex $box 3] > $core_middle ? [lindex $box 1] : $core_y1} }]]
puts [format "grid: register-file field from x %.3f, bank rows below y %.3f and above y %.3f" \
  $field_x0 $south_top $north_bottom]

# M5 between the register files
set gaps {}
set low $field_x0
foreach span $file_spans {
  lassign $span west east
  if {$west > $low} {
    lappend gaps [list $low $west]
  }
  set low [expr {max($low, $east)}]
}
lappend gaps [list $low $core_x1]
foreach gap $gaps {
  second_m5 $core_x0 {*}$gap "in the register-file field"
}

# M7 over the field
set strap_pitch 5.376
set offset [expr {1.0 + $strap_pitch / 2}]
set offset [expr {$offset + ceil(($field_x0 - $core_x0 - $offset) / $strap_pitch) * $strap_pitch}]
set count [expr {int(floor(($core_x1 - $core_x0 - $offset - 1.184) / $strap_pitch)) + 1}]
puts [format "grid: %d more M7 straps per net from x %.3f" $count [expr {$core_x0 + $offset}]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $strap_pitch -offset $offset \
  -number_of_straps $count -snap_to_grid

# M6 over the bank rows
foreach {low high} [list $core_y0 [expr {$south_top + 10.0}] [expr {$north_bottom - 10.0}] $core_y1] {
  set offset [expr {0.5 + $strap_pitch / 2}]
  set first [expr {int(ceil(($low - $core_y0 - $offset) / $strap_pitch))}]
  set last [expr {int(floor(($high - $core_y0 - $offset - 0.672) / $strap_pitch))}]
  set offset [expr {$offset + $first * $strap_pitch}]
  set count [expr {$last - $first + 1}]
  puts [format "grid: %d more M6 straps per net from y %.3f" $count [expr {$core_y0 + $offset}]]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $offset \
    -number_of_straps $count -snap_to_grid
}

# Way channels
# Between two table ways the rows are fed by the core grid's M5 straps
# alone, at 2.688 um, since the ways' own grid stops at their halo. Where a
# strap falls 2 um short of a channel's edge, the last stretch of each rail
# is fed from one end only, and the clock buffers of the tree's trunk, which
# sit in the channels of the way field, drew their current along it. Each
# channel between two ways therefore gets the same second set of M5 straps
# as the register-file field, again 2 um off the ways' pin edges.
set way_spans [macro_spans $block $way_masters $file_margin $halo]
for {set index 1} {$index < [llength $way_spans]} {incr index} {
  second_m5 $core_x0 [lindex $way_spans [expr {$index - 1}] 1] [lindex $way_spans $index 0] "in a way channel"
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Table ways
# Over the way macros M6 and M7 are thinned to leave their tracks to the
# compare fanout, which crosses the macros east to west on M6.
define_pdn_grid -name ways -voltage_domains CORE -macro -cells $way_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid ways -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid ways -layer M6 -width 0.288 -spacing 0.096 -pitch 10.752 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid ways -layer M7 -width 0.544 -spacing 0.096 -pitch 21.504 -offset 2.0 -snap_to_grid
add_pdn_connect -grid ways -layers {M4 M5}
add_pdn_connect -grid ways -layers {M5 M6}
add_pdn_connect -grid ways -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid ways -layers {M7 M8}

# Offset and tracker banks
# Own M5 straps, placed from each macro's edge, so that none lands on the ends
# of its M4 supply pins. M6 and up come from the core grid.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 1.0 -snap_to_grid
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
