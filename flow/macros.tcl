# Macro placement
# Data flows west to east: header logic, the four match-table ways in two
# facing pairs, the select logic, the offset banks in a north and a south row,
# and the tracker banks beside the completion pins. A way stands upright and
# keeps its pins on one long edge, so R0 puts them west and MY puts them east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Find the macros by master and order them by the index in their name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_by_index $found]
}

proc name_index {inst} {
  set digits [regexp -all -inline {[0-9]+} [$inst getName]]
  return [join [lmap number $digits { format %04d $number }] .]
}

proc compare_by_index {first second} {
  string compare [name_index $first] [name_index $second]
}

set ways [macros_of fakeram_256x128]
set offset_banks {}
set tracker_banks {}
foreach inst [macros_of fakeregfile_128x64] {
  if {[string match -nocase $::env(TRACKER_BANK_PATTERN) [$inst getName]]} {
    lappend tracker_banks $inst
  } else {
    lappend offset_banks $inst
  }
}
if {[llength $ways] != 4 || [llength $offset_banks] != 8 || [llength $tracker_banks] != 2} {
  error "expected 4 ways, 8 offset banks and 2 tracker banks, found [llength $ways], [llength $offset_banks] and [llength $tracker_banks]"
}

proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Columns, west to east
# Each entry is a macro column or a logic gap with its weight. The width left
# over by the macros is shared among the gaps by weight. A register file
# brings twice the pins of a way to each um of its edge, so the channels
# between facing register files get about a third more width than those
# between ways. The two pairs of offset banks stand back to back, with no
# row between them.
set way_width [macro_width [lindex $ways 0]]
set bank_width [macro_width [lindex $offset_banks 0]]
set columns [list \
  gap 1.9 \
  way0 $way_width gap 1.6 way1 $way_width \
  gap 0.9 \
  way2 $way_width gap 1.6 way3 $way_width \
  gap 1.0 \
  bank0 $bank_width gap 2.0 bank1 $bank_width \
  bank2 $bank_width gap 2.0 bank3 $bank_width \
  gap 0.3 \
  tracker0 $bank_width gap 2.0 tracker1 $bank_width \
  gap 1.8]

set macro_sum 0.0
set weight_sum 0.0
foreach {name size} $columns {
  if {$name eq "gap"} {
    set weight_sum [expr {$weight_sum + $size}]
  } else {
    set macro_sum [expr {$macro_sum + $size}]
  }
}
set spare [expr {$core_width - $macro_sum}]
if {$spare < 60} {
  error "core too narrow for the macro columns: [format %.1f $spare] um left for logic"
}

# Pin edge of a master in its own x, as {low high} in um
proc pin_span {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set low [expr {min($low, [$shape xMin] / double($dbu))}]
        set high [expr {max($high, [$shape xMax] / double($dbu))}]
      }
    }
  }
  list $low $high
}

# A register file's pins are 24 nm wide and end 24 nm from its M4 supply
# stripes. Where an M5 track crosses them, the router reaches them from above
# and cannot close the spacing to the stripes, so these columns move by whole
# sites until no M5 track crosses their pin edge.
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count track_step
proc crosses_track {low high} {
  upvar track_origin origin track_step step dbu dbu
  set low [expr {round($low * $dbu) - 4}]
  set high [expr {round($high * $dbu) + 4}]
  set first [expr {$origin + int(ceil(($low - $origin) / double($step))) * $step}]
  expr {$first <= $high}
}
set register_file [[lindex $offset_banks 0] getMaster]
lassign [pin_span $register_file] pin_low pin_high
set column_orientation [dict create bank0 MY bank1 R0 bank2 MY bank3 R0 tracker0 MY tracker1 R0]

# Column starts snap up to the site grid. Macros that stand back to back
# keep four sites apart, as their obstructions on M1 to M3 reach their edges
# and a gap under the spacing rule is a fault.
set site 0.054
set x $core_x0
set previous_end -1e9
foreach {name size} $columns {
  if {$name eq "gap"} {
    set x [expr {$x + $spare * $size / $weight_sum}]
    continue
  }
  set x [expr {max($x, $previous_end + 4 * $site)}]
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site - 1e-6) * $site}]
  if {[dict exists $column_orientation $name]} {
    set start $x
    foreach step {0 1 2 3 4 5 6 7 8} {
      set x [expr {$start + $step * $site}]
      if {[dict get $column_orientation $name] eq "R0"} {
        set edge [list [expr {$x + $pin_low}] [expr {$x + $pin_high}]]
      } else {
        set edge [list [expr {$x + $size - $pin_high}] [expr {$x + $size - $pin_low}]]
      }
      if {![crosses_track {*}$edge]} break
    }
  }
  set column_x($name) $x
  set x [expr {$x + $size}]
  set previous_end $x
}

# Macros sit flush with a core edge or at least 14 um from it, because rows
# narrower than that next to a macro get no taps.
set east_gap [expr {$core_x1 - $column_x(tracker1) - $bank_width}]
set west_gap [expr {$column_x(way0) - $core_x0}]
if {$east_gap < 14.0 || $west_gap < 14.0} {
  error [format "macros stand %.1f um from the west and %.1f um from the east core edge, under 14 um" $west_gap $east_gap]
}

# The macros' pins are on M4, so each macro's lower edge lies on the M4
# track grid (0.048 um): the core edges do, and the ways stand on a multiple
# of 2.16 um, a whole number of rows and of tracks. place_macro then moves a
# macro only to put its pins on tracks across.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Match-table ways, upright and centred, pin edges facing their channel
set way_height [macro_height [lindex $ways 0]]
set way_y [expr {$core_y0 + round(($core_height - $way_height) / 2.0 / 2.16) * 2.16}]
if {$way_y - $core_y0 < 14.0} {
  set way_y $core_y0
}
foreach inst $ways column {way0 way1 way2 way3} orientation {MY R0 MY R0} {
  place_at $inst $column_x($column) $way_y $orientation
}

# Offset banks, a north row and a south row flush with the core edges,
# each row in two pairs facing across a channel
set bank_height [macro_height [lindex $offset_banks 0]]
set north_y [expr {$core_y1 - $bank_height}]
foreach inst $offset_banks column {bank0 bank1 bank2 bank3 bank0 bank1 bank2 bank3} \
        y [list $north_y $north_y $north_y $north_y $core_y0 $core_y0 $core_y0 $core_y0] \
        orientation {MY R0 MY R0 MY R0 MY R0} {
  place_at $inst $column_x($column) $y $orientation
}

# Tracker banks on the south edge beside the completion pins
foreach inst $tracker_banks column {tracker0 tracker1} orientation {MY R0} {
  place_at $inst $column_x($column) $core_y0 $orientation
}

foreach inst [concat $ways $offset_banks $tracker_banks] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "%-40s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
