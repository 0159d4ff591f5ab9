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

# Offset-bank channels
# The reservation logic between facing offset banks draws the most current
# per area, and the clock buffers there had the worst drop, most of it on the
# rails and the M2 to M5 stacks. Each channel gets a second set of M5 straps
# half a pitch from the first, kept 2 um off the banks' pin edges, so its
# rails are fed every 1.344 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bank_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $bank_masters} continue
  if {[string match -nocase $::env(TRACKER_BANK_PATTERN) [$inst getName]]} continue
  set box [$inst getBBox]
  lappend bank_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set bank_spans [lsort -real -index 0 -unique $bank_spans]
set strap_pitch 2.688
set channel_margin 2.0
foreach west [lrange $bank_spans 0 end-1] east [lrange $bank_spans 1 end] {
  set low [expr {[lindex $west 1] + $channel_margin}]
  set high [expr {[lindex $east 0] - $channel_margin}]
  if {$high - $low < $strap_pitch} continue
  set offset [expr {0.3 + $strap_pitch / 2}]
  set offset [expr {$offset + ceil(($low - $core_x0 - $offset) / $strap_pitch) * $strap_pitch}]
  set count [expr {int(floor(($high - $core_x0 - $offset) / $strap_pitch)) + 1}]
  puts [format "grid: %d more M5 straps per net from x %.3f in the channel %.3f to %.3f" \
    $count [expr {$core_x0 + $offset}] [lindex $west 1] [lindex $east 0]]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset \
    -number_of_straps $count -snap_to_grid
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
