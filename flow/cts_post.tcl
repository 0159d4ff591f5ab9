# After the clock tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

# Mean clock arrival at the registers of clk
set sum 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
set register_latency [expr {$sum / $count}]
set target [expr {$register_latency - $::env(SRAM_CLOCK_LEAD)}]
puts [format "clock tree: registers at %.1f ps, SRAM clock pins aimed at %.1f ps" $register_latency $target]

# Taps: outputs of the buffers that the tree grew from a clock net, through
# buffers alone, with their place and arrival. A tap behind a clock gate or
# an inverter would gate or invert the SRAM's clock.
proc tree_taps {root} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set arrival [rise_arrival [get_pins [$inst getName]/Y]]
      if {$arrival ne ""} {
        lassign [$inst getLocation] x y
        lappend taps [list $output $x $y $arrival]
      }
      lappend nets $output
    }
  }
  return $taps
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# nearest tap whose arrival lies within 25 ps of the aim less the buffer's own
# delay. The pins' 25 fF then load no tree net, and their 50 ps of hold are
# met without buffers on every input.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set buffer_delay 30.0
set sram_roots [dict create]
set pins_by_macro [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm old_net_name
  dict lappend pins_by_macro [list [[$iterm getInst] getName] $old_net_name] $entry
}
set index 0
dict for {key entries} $pins_by_macro {
  lassign $key macro_name old_net_name
  set first_iterm [lindex $entries 0 0]
  set iterms [lmap entry $entries { lindex $entry 0 }]
  set taps [tree_taps [$block findNet $old_net_name]]
  set pin_box [$first_iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_cost 1e18
  foreach tap $taps {
    lassign $tap net x y arrival
    set lateness [expr {abs($arrival + $buffer_delay - $target)}]
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$lateness <= 25.0 && $lateness * 4.0 + $distance < $best_cost} {
      set best $net
      set best_cost [expr {$lateness * 4.0 + $distance}]
    }
  }
  if {$best eq ""} {
    error "no clock tap within 25 ps of [format %.1f $target] ps for $macro_name"
  }
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_${index}_buf"]
  dict set sram_roots [$buffer getName] $old_net_name
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr index
}


global_connect
detailed_placement
puts "clock tree: $index SRAM clock buffers"

# Clock buffers out of the register-file channels
# The logic between facing register files draws the densest current of the
# die next to the banks' own, and clock buffers there read the worst drop.
# Every clock buffer inside such a channel, over the height of the bank row,
# moves straight out of the row towards the middle of the core, and the
# legalizer places it from there. This runs after the first legalization,
# which pushes an SRAM clock buffer from its pin on the bank edge into the
# channel.
set register_files {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend register_files [$inst getBBox]
  }
}
set channels {}
foreach west $register_files {
  foreach east $register_files {
    set low [$west xMax]
    set high [$east xMin]
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    if {$high - $low < 2 * $dbu || $high - $low > 40 * $dbu || $top <= $bottom} continue
    set between 0
    foreach other $register_files {
      if {[$other xMin] >= $low && [$other xMax] <= $high && [$other yMax] > $bottom && [$other yMin] < $top} {
        set between 1
      }
    }
    if {!$between} {
      lappend channels [list $low $bottom $high $top]
    }
  }
}
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel low bottom high top
    if {[$box xMax] <= $low || [$box xMin] >= $high || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
    lassign [$inst getLocation] x y
    if {($bottom + $top) / 2 < $core_middle} {
      set y [expr {$top + $row_height}]
    } else {
      set y [expr {$bottom - $row_height - [$box dy]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    break
  }
}
puts "clock tree: [llength $channels] register-file channels, $moved clock buffers moved out of them"

# Clock buffers off the register files' pin edges
# The grid keeps its second set of M5 straps 2 um off the edge that carries a
# register file's pins, so the rails there are fed only every 2.688 um, and
# the SRAM clock buffers sit right at that edge, by the clock pins. Every
# clock buffer over such a column moves 2.5 um out from the edge, where M5
# feeds the rails every 1.344 um.
set edge_columns {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pins
  }
  set reach [expr {int(2.5 * $dbu)}]
  if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
    lappend edge_columns [list [expr {[$box xMin] - $reach}] [$box xMin] west]
  } else {
    lappend edge_columns [list [$box xMax] [expr {[$box xMax] + $reach}] east]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set box [$inst getBBox]
  foreach column $edge_columns {
    lassign $column low high side
    if {[$box xMax] <= $low || [$box xMin] >= $high} continue
    lassign [$inst getLocation] x y
    if {$side eq "east"} {
      set x $high
    } else {
      set x [expr {$low - [$box getDX]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    break
  }
}
puts "clock tree: [llength $edge_columns] register-file pin edges, $moved clock buffers moved off them"
detailed_placement
estimate_parasitics -placement

# Timing repair with the constraints read again, now against the built tree
set ::clock_tree_built 1
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ fake*}] -filter {lib_pin_name =~ *clk}]
source $::env(MLE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock taps again, now that the buffers have their places
# Moved out of the channels, a buffer drives a longer wire than its first tap
# allowed for, and its SRAM's clock came up to 75 ps late instead of 50 ps
# early, on the stage-6 read path. Each buffer's input moves once to the tap
# that brings its pins nearest the aim, with the delay of the buffer and its
# wires as now measured.
set retapped 0
dict for {buffer_name root_name} $sram_roots {
  set inst [$block findInst $buffer_name]
  set load ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  set pin_arrival [rise_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
  set tap_arrival [rise_arrival [get_pins $buffer_name/A]]
  if {$pin_arrival eq "" || $tap_arrival eq ""} {
    error "no clock arrival at $buffer_name"
  }
  set stage_delay [expr {$pin_arrival - $tap_arrival}]
  lassign [$inst getLocation] buffer_x buffer_y
  set best ""
  set best_cost 1e18
  foreach tap [tree_taps [$block findNet $root_name]] {
    lassign $tap net x y arrival
    set lateness [expr {abs($arrival + $stage_delay - $target)}]
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$lateness * 4.0 + $distance < $best_cost} {
      set best $net
      set best_cost [expr {$lateness * 4.0 + $distance}]
    }
  }
  set input [$inst findITerm A]
  if {$best ne "" && [$best getName] ne [[$input getNet] getName]} {
    $input disconnect
    $input connect $best
    incr retapped
  }
  puts [format "clock tree: %s pins at %.1f ps before its new tap" $buffer_name $pin_arrival]
}
puts "clock tree: $retapped SRAM clock buffers moved to another tap"

# Reset synchronizer first stages
# In shift the reset inputs are timed ports, and hold at the first stage of
# the core synchronizer missed by up to 18 ps at sign-off, where the input's
# reference is the mean clock arrival and this flop sits on a later branch.
# Repair pads it only in part, so three buffers go in front of every first
# stage that a reset input reaches, well inside their delay bound.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set padded 0
set reset_buffers {}
set first_stages {}
foreach port {rst_n ring_rst_n} {
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -levels 8] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend first_stages $pin
    }
  }
}
if {[llength $first_stages] > 8} {
  error "reset: [llength $first_stages] first stages found; the scan bypass is not held off"
}
foreach pin $first_stages {
  set iterm [sta::sta_to_db_pin $pin]
  set flop [$iterm getInst]
  lassign [$flop getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < 3} {incr stage} {
    set name "reset_hold_${padded}_$stage"
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    lappend reset_buffers $buffer
  }
  $iterm connect $net
  incr padded
}
foreach buffer $reset_buffers {
  $buffer setDoNotTouch 1
}
puts "reset: $padded synchronizer first stages padded"
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
