# Scan enable buffer tree
# scan_en reaches every scan flop and clock gate. Its loads are grouped by
# place, each group behind a buffer at its centre, and those buffers again
# behind a second level, so the port sees a few loads and every pin a short
# wire. The buffers are dont_touch, so that timing-driven placement does not
# strip them; it still moves them with their loads.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over columns of the given width, so that neighbours in the
# list are neighbours on the die
proc serpentine {iterms column_width} {
  set columns {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set column [expr {int($x / $column_width)}]
    dict lappend columns $column [list $iterm $y]
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Put each run of group_size loads behind a new buffer on a net of its own
proc buffer_level {source_net loads group_size master_name level column_width} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set group 0
  set order [serpentine $loads $column_width]
  for {set first 0} {$first < [llength $order]} {incr first $group_size} {
    set members [lrange $order $first [expr {$first + $group_size - 1}]]
    set name "scan_en_l${level}_$group"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master "${name}_buf"]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [iterm_location $iterm] member_x member_y
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend inputs [$buffer findITerm A]
    incr group
  }
  foreach iterm $inputs {
    $iterm connect $source_net
  }
  return $inputs
}

set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set column_width [expr {20 * [$block getDbUnitsPerMicron]}]
set leaves [buffer_level $scan_enable $loads 32 BUFx4_ASAP7_75t_R 1 $column_width]
if {[llength $leaves] > 16} {
  buffer_level $scan_enable $leaves 16 BUFx8_ASAP7_75t_R 2 [expr {2 * $column_width}]
}
foreach inst [$block getInsts] {
  if {[string match scan_en_l* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan enable tree: [llength $loads] loads behind [llength $leaves] leaf buffers"

# New buffers join the supply nets.
global_connect
