# Spare cell groups
# Groups of unused gates and scan flops on a regular array over the rows, so
# that a fix after tapeout can be made in metal alone. They are placed and
# fixed here, after the rough placement and before scan stitching, so the
# stitch puts their flops on the chains and the logic is legalized around
# them. Spare gates have every input on a tie cell and no load, and are
# dont_touch. Spare flops take D low and the clock's root net, and are left
# to the tree builder and the stitch.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

# Content of a group, two rows high
# Each entry: name, master, row of the group, tie cell of its inputs. The mix
# follows the 1.1 netlist's own use of functions (Specification, Spare cells).
set spare_cells {
  {tielo_1 TIELOx1_ASAP7_75t_R   0 1}
  {inv_1   INVxp33_ASAP7_75t_R   0 1}
  {inv_2   INVx1_ASAP7_75t_R     0 1}
  {buf_1   BUFx2_ASAP7_75t_R     0 1}
  {nand2_1 NAND2xp33_ASAP7_75t_R 0 1}
  {nand2_2 NAND2xp33_ASAP7_75t_R 0 1}
  {nor2_1  NOR2xp33_ASAP7_75t_R  0 1}
  {nor2_2  NOR2xp33_ASAP7_75t_R  0 1}
  {and2_1  AND2x2_ASAP7_75t_R    0 1}
  {or2_1   OR2x2_ASAP7_75t_R     0 2}
  {aoi22_1 AOI22xp33_ASAP7_75t_R 0 2}
  {oai22_1 OAI22xp33_ASAP7_75t_R 0 2}
  {tielo_2 TIELOx1_ASAP7_75t_R   1 2}
  {flop_1  SDFHx1_ASAP7_75t_R    1 2}
  {flop_2  SDFHx1_ASAP7_75t_R    1 2}
  {xor2_1  XOR2xp5_ASAP7_75t_R   1 2}
}

set row_width {0 0}
foreach cell $spare_cells {
  lassign $cell name master_name row
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set width($name) [$master getWidth]
  lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_width]

# Free row space
# Rows are already cut one halo around each macro. Fixed cells (taps and end
# caps) are taken out of each row, leaving the intervals a group may use.
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list $row [$box yMin] [$box xMin] [$box xMax]]
}
set row_list [lsort -integer -index 1 $row_list]
set row_height [expr {[[[lindex $row_list 0 0] getBBox] yMax] - [lindex $row_list 0 1]}]

set fixed_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isFixed] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend fixed_by_y $y [list [$box xMin] [$box xMax]]
  }
}

proc free_intervals {y x_min x_max} {
  upvar fixed_by_y fixed_by_y
  set intervals [list [list $x_min $x_max]]
  if {![dict exists $fixed_by_y $y]} {
    return $intervals
  }
  foreach blocked [dict get $fixed_by_y $y] {
    lassign $blocked b_min b_max
    set next {}
    foreach interval $intervals {
      lassign $interval i_min i_max
      if {$b_max <= $i_min || $b_min >= $i_max} {
        lappend next $interval
        continue
      }
      if {$b_min > $i_min} { lappend next [list $i_min $b_min] }
      if {$b_max < $i_max} { lappend next [list $b_max $i_max] }
    }
    set intervals $next
  }
  return $intervals
}

# Pairs of free intervals, one above the other, wide enough for a group
set site_width [[[lindex $row_list 0 0] getSite] getWidth]
set segments [dict create]
foreach entry $row_list {
  lassign $entry row y x_min x_max
  dict lappend segments $y [list $row $x_min $x_max]
}
set pairs {}
dict for {y lower_segments} $segments {
  set upper_y [expr {$y + $row_height}]
  if {![dict exists $segments $upper_y]} continue
  foreach lower $lower_segments {
    foreach upper [dict get $segments $upper_y] {
      foreach lower_interval [free_intervals $y [lindex $lower 1] [lindex $lower 2]] {
        foreach upper_interval [free_intervals $upper_y [lindex $upper 1] [lindex $upper 2]] {
          set i_min [expr {max([lindex $lower_interval 0], [lindex $upper_interval 0])}]
          set i_max [expr {min([lindex $lower_interval 1], [lindex $upper_interval 1])}]
          if {$i_max - $i_min >= $group_width + 2 * $site_width} {
            lappend pairs [list [lindex $lower 0] [lindex $upper 0] $y $i_min $i_max]
          }
        }
      }
    }
  }
}

# Nearest free place for a group centred at (x, y), on the site grid
proc nearest_place {x y taken} {
  upvar pairs pairs group_width group_width site_width site_width row_height row_height
  set best {}
  set best_distance -1
  foreach pair $pairs {
    lassign $pair lower upper row_y i_min i_max
    set lowest [expr {$i_min + $site_width}]
    set highest [expr {$i_max - $site_width - $group_width}]
    set left [expr {min(max($x - $group_width / 2, $lowest), $highest)}]
    set left [expr {$lowest + (($left - $lowest) / $site_width) * $site_width}]
    set distance [expr {abs($left + $group_width / 2 - $x) + abs($row_y + $row_height - $y)}]
    if {$best_distance >= 0 && $distance >= $best_distance} continue
    set clash 0
    foreach other $taken {
      lassign $other other_left other_y
      if {abs($other_y - $row_y) < 2 * $row_height && abs($other_left - $left) < $group_width + 2 * $site_width} {
        set clash 1
        break
      }
    }
    if {$clash} continue
    set best [list $left $row_y $lower $upper]
    set best_distance $distance
  }
  return [list $best $best_distance]
}

# The array
set core [$block getCoreArea]
set pitch [um $::env(SPARE_PITCH)]
set columns [expr {max(1, int(round(double([$core dx]) / $pitch)))}]
set lines [expr {max(1, int(round(double([$core dy]) / $pitch)))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]

proc on_macro {x y} {
  set halo [um $::env(MACRO_HALO)]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

set points {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {int([$core yMin] + ($line + 0.5) * $pitch_y)}]
    lappend points [list $x $y [on_macro $x $y]]
  }
}

# Reach: the Manhattan distance from row space to the nearest group centre,
# sampled every 1 um on every fourth row of the free intervals
set samples {}
set step [um 1]
foreach pair $pairs {
  lassign $pair lower upper row_y i_min i_max
  if {(($row_y - [$core yMin]) / $row_height) % 4} continue
  for {set x $i_min} {$x < $i_max} {incr x $step} {
    lappend samples [list $x $row_y]
  }
}

proc worst_reach {places samples} {
  upvar group_width group_width row_height row_height
  set worst 0
  set worst_sample {}
  foreach sample $samples {
    lassign $sample x y
    set nearest -1
    foreach place $places {
      set distance [expr {abs([lindex $place 0] + $group_width / 2 - $x) + abs([lindex $place 1] + $row_height - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_sample $sample
    }
  }
  return [list $worst {*}$worst_sample]
}

# Places
# A point on free rows takes the nearest free place. A point on a macro or
# its halo tries the free places nearest to targets up to 12 um around it,
# and takes the one that leaves the row space around it closest to a group.
set taken {}
set places {}
foreach point $points {
  lassign $point x y on
  if {$on} continue
  lassign [nearest_place $x $y $taken] place distance
  if {![llength $place]} {
    error "spares: no free place for the point at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  lassign $place left row_y lower upper
  lappend taken [list $left $row_y]
  lappend places [list $left $row_y 0 $x $y $distance $lower $upper]
}

set offsets {-12 -6 0 6 12}
set local_range [um 40]
foreach point $points {
  lassign $point x y on
  if {!$on} continue
  set local_samples {}
  foreach sample $samples {
    if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $local_range} {
      lappend local_samples $sample
    }
  }
  set best {}
  set best_reach -1
  foreach dx $offsets {
    foreach dy $offsets {
      lassign [nearest_place [expr {$x + [um $dx]}] [expr {$y + [um $dy]}] $taken] place distance
      if {![llength $place]} continue
      lassign $place left row_y lower upper
      set candidate [list $left $row_y 1 $x $y $distance $lower $upper]
      set reach [lindex [worst_reach [concat $places [list $candidate]] $local_samples] 0]
      if {$best_reach < 0 || $reach < $best_reach} {
        set best $candidate
        set best_reach $reach
      }
    }
  }
  if {![llength $best]} {
    error "spares: no free place for the point at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  lappend taken [lrange $best 0 1]
  lappend places $best
}

# A moved point is dropped where its neighbours still reach all row space
set reach_limit [um $::env(SPARE_REACH)]
set dropped 0
foreach place [lsort -integer -decreasing -index 5 $places] {
  if {![lindex $place 2]} continue
  set others [lsearch -all -inline -not -exact $places $place]
  set local_samples {}
  foreach sample $samples {
    if {abs([lindex $sample 0] - [lindex $place 0]) + abs([lindex $sample 1] - [lindex $place 1]) <= $local_range} {
      lappend local_samples $sample
    }
  }
  if {[lindex [worst_reach $others $local_samples] 0] <= $reach_limit} {
    set places $others
    incr dropped
  }
}
lassign [worst_reach $places $samples] reach reach_x reach_y
if {$reach > $reach_limit} {
  error [format "spares: row space at (%.1f, %.1f) lies %.2f um from the nearest group, over %s um" \
    [expr {$reach_x / double($dbu)}] [expr {$reach_y / double($dbu)}] [expr {$reach / double($dbu)}] $::env(SPARE_REACH)]
}

# The group beside the ring node clocks its flops from ring_clk. The choice
# is made again after global placement (spare_ring.tcl).
set clock_net [$block findNet clk]
set ring_net [$block findNet ring_clk]
if {$clock_net eq "NULL" || $ring_net eq "NULL"} {
  error "spares: clock nets clk and ring_clk are missing"
}
set ring_x 0
set ring_y 0
set ring_count 0
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  incr ring_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr ring_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr ring_count
}
if {!$ring_count} {
  error "spares: no scan flop on ring_clk"
}
set ring_x [expr {$ring_x / $ring_count}]
set ring_y [expr {$ring_y / $ring_count}]

set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
set ring_group -1
set ring_distance -1
set number 0
foreach place $places {
  lassign $place left row_y
  set distance [expr {abs($left - $ring_x) + abs($row_y - $ring_y)}]
  if {$ring_distance < 0 || $distance < $ring_distance} {
    set ring_group $number
    set ring_distance $distance
  }
  incr number
}

# Build
set scan_enable [$block findNet scan_en]
set report [open $::env(REPORTS_DIR)/spares.rpt w]
set number 0
set cells 0
foreach place $places {
  lassign $place left row_y moved x y distance lower upper
  set prefix [format "spare_group_%02d" $number]
  set rows [list $lower $upper]
  set next_x [list $left $left]
  set tie_nets [dict create]
  foreach tie_number {1 2} {
    set net [odb::dbNet_create $block "${prefix}_tie_$tie_number"]
    dict set tie_nets $tie_number $net
  }
  set clock [expr {$number == $ring_group ? $ring_net : $clock_net}]

  foreach cell $spare_cells {
    lassign $cell name master_name row tie_number
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$name"]
    set row_box [[lindex $rows $row] getBBox]
    $inst setOrient [[lindex $rows $row] getOrient]
    $inst setLocation [lindex $next_x $row] [$row_box yMin]
    $inst setPlacementStatus FIRM
    lset next_x $row [expr {[lindex $next_x $row] + $width($name)}]
    set tie [dict get $tie_nets $tie_number]

    if {[string match tielo* $name]} {
      [$inst findITerm L] connect $tie
      $inst setDoNotTouch 1
    } elseif {[string match flop* $name]} {
      [$inst findITerm D] connect $tie
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      $inst setDoNotTouch 1
    }
    incr cells
  }

  dict for {tie_number net} $tie_nets {
    $net setDoNotTouch 1
  }

  puts $report [format "%s %.3f %.3f %s %s" $prefix [expr {($left + $group_width / 2) / double($dbu)}] \
    [expr {($row_y + $row_height) / double($dbu)}] [expr {$moved ? "moved" : "on_array"}] [$clock getName]]
  incr number
}
puts $report [format "reach %.2f um, %d groups, %d dropped, %d cells" [expr {$reach / double($dbu)}] $number $dropped $cells]
close $report
puts [format "spares: %d groups of %d cells (%d cells), %d points dropped, row space within %.2f um of a group, ring group %02d" \
  $number [llength $spare_cells] $cells $dropped [expr {$reach / double($dbu)}] $ring_group]

global_connect
