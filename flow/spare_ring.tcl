# Ring spare group
# The stitch chose the ring group from the rough placement, which puts the
# ring node's flops at the north edge. Global placement then draws them to
# the middle of the core, so the group nearest the median of their final
# places takes ring_clk now. The two groups' flops trade clock nets and
# places on the chains, which keeps every chain's length.

set block [ord::get_db_block]
set ring_net [$block findNet ring_clk]
set clock_net [$block findNet clk]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Ring node flops and the group that has ring_clk
set xs {}
set ys {}
set old_group ""
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[regexp {^(spare_group_\d+)_flop_} [$inst getName] -> group]} {
    set old_group $group
    continue
  }
  lassign [centre $inst] x y
  lappend xs $x
  lappend ys $y
}
if {$old_group eq "" || ![llength $xs]} {
  error "spare ring: no spare group or no ring node flop on ring_clk"
}
set ring_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set ring_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

# Nearest group by its first flop
set new_group ""
set nearest -1
foreach inst [$block getInsts] {
  if {![regexp {^(spare_group_\d+)_flop_1$} [$inst getName] -> group]} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
  if {$nearest < 0 || $distance < $nearest} {
    set new_group $group
    set nearest $distance
  }
}

proc swap_pin {first second pin} {
  set first_iterm [$first findITerm $pin]
  set second_iterm [$second findITerm $pin]
  set first_net [$first_iterm getNet]
  set second_net [$second_iterm getNet]
  $first_iterm disconnect
  $second_iterm disconnect
  $first_iterm connect $second_net
  $second_iterm connect $first_net
}

# The stitch's reports name the flops and the clocks, so they follow the swap
proc swap_words {path first second} {
  set file [open $path]
  set text [read $file]
  close $file
  set text [string map [list $first @SWAP@ $second $first] $text]
  set text [string map [list @SWAP@ $second] $text]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

if {$new_group ne $old_group} {
  foreach flop {flop_1 flop_2} {
    set old_flop [$block findInst ${old_group}_$flop]
    set new_flop [$block findInst ${new_group}_$flop]
    foreach pin {CLK SI QN} {
      swap_pin $old_flop $new_flop $pin
    }
    swap_words $::env(REPORTS_DIR)/scan_chains.rpt "${old_group}_$flop" "${new_group}_$flop"
  }
  set report [open $::env(REPORTS_DIR)/spares.rpt a]
  puts $report "ring_clk moved from $old_group to $new_group after global placement"
  close $report
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spare ring: %s takes ring_clk, %.2f um from the median of the ring node's flops at (%.2f, %.2f); %s had it" \
  $new_group [expr {$nearest / double($dbu)}] [expr {$ring_x / double($dbu)}] [expr {$ring_y / double($dbu)}] $old_group]
