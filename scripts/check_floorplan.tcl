# Floorplan and scan check of a placed database
#   CHECK_DB: the placed database
#   CHECK_CONFIG: the flow's settings (flow/config.mk)
#   CHECK_SPOIL: optional script that damages the database first, for the
#   check's own test

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc um {value} {
  expr {$value / $::dbu}
}

# Settings from the flow's configuration
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {CORE_AREA DIE_AREA MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CORE_CHAINS} {
  if {![dict exists $settings $name]} {
    fault "setting $name is missing from the configuration"
  }
}

# Outline: a 2:1 core
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 2.0) > 0.02} {
  fault [format "core is %.2f:1, not 2:1" $ratio]
}

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area $utilization]
if {$utilization < 54.0 || $utilization > 72.0} {
  fault [format "placed utilization %.1f%% lies outside 54%% to 72%%" $utilization]
}

# Macros: kinds and counts
set counts [dict create fakeram_256x128 0 fakeregfile_128x64 0]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
if {[dict get $counts fakeram_256x128] != 4 || [dict get $counts fakeregfile_128x64] != 10} {
  fault "expected 4 fakeram_256x128 and 10 fakeregfile_128x64, found $counts"
}

# Macros: orientation, edge distance and halo
set halo [dict get $settings MACRO_HALO]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault "macro $name is turned [$inst getOrient]; only R0, MX, MY and R180 keep its M4 pins horizontal"
  }
  foreach {side distance} [list west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
                                south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] {
    if {$distance > 0.01 && $distance < 14.0} {
      fault [format "macro %s stands %.2f um from the %s core edge; it must be flush or 14 um away" $name $distance $side]
    }
  }

  # No cell inside the halo
  set halo_x0 [expr {$x0 - $halo}]
  set halo_y0 [expr {$y0 - $halo}]
  set halo_x1 [expr {$x1 + $halo}]
  set halo_y1 [expr {$y1 + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMin]] < $halo_x1 - 0.001 && [um [$cell_box xMax]] > $halo_x0 + 0.001 &&
        [um [$cell_box yMin]] < $halo_y1 - 0.001 && [um [$cell_box yMax]] > $halo_y0 + 0.001} {
      fault "cell [$cell getName] lies inside the halo of $name"
      break
    }
  }

  # Pin edge: the side that holds the signal pins must face open room
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + [um [$pin_box xMin]] + [um [$pin_box xMax]]}]
    incr pin_count 2
  }
  set pin_side [expr {$pin_x / $pin_count < ($x0 + $x1) / 2.0 ? "west" : "east"}]
  set room [expr {$pin_side eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[um [$other_box yMin]] >= $y1 || [um [$other_box yMax]] <= $y0} continue
    if {$pin_side eq "west" && [um [$other_box xMax]] <= $x0} {
      set room [expr {min($room, $x0 - [um [$other_box xMax]])}]
    }
    if {$pin_side eq "east" && [um [$other_box xMin]] >= $x1} {
      set room [expr {min($room, [um [$other_box xMin]] - $x1)}]
    }
  }
  if {$room < 8.0} {
    fault [format "macro %s has its pins on the %s edge with only %.1f um of channel" $name $pin_side $room]
  }
}

# Pins by edge
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set gaps [list west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
  set edge west
  set least 1e9
  foreach {side gap} $gaps {
    if {$gap < $least} {
      set least $gap
      set edge $side
    }
  }
  list $edge [expr {($x - $::die_x0) / $::die_width}]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fault "port $name is not placed"
    continue
  }
  lassign [pin_edge $bterm] edge share
  if {[string match hdr_* $name]} {
    set wanted west
  } elseif {[string match res_* $name] || [string match unlink_* $name]} {
    set wanted east
  } elseif {[string match post_* $name]} {
    set wanted south
    if {$share > 0.5} {
      fault "port $name lies on the east half of the south edge"
    }
  } elseif {[string match cpl* $name]} {
    set wanted south
    if {$share < 0.5} {
      fault "port $name lies on the west half of the south edge"
    }
  } else {
    set wanted north
  }
  if {$edge ne $wanted} {
    fault "port $name is on the $edge edge, not the $wanted edge"
  }
  if {$name eq "clk" && $share > 0.1} {
    fault [format "clk enters %.0f%% along the north edge, not at its west end" [expr {100 * $share}]]
  }
}

# Routing layers: signals on M2 to M7, M8 and M9 for supplies alone
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fault "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $top_signal} {
      fault "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fault "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
# The scan inputs and scan outputs that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
proc source_register {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set synchronizer [regexp {_reset\\?[./](stage[12]|copy_q)} [$inst getName]]
  if {[regexp {^DFF[HL]QN} $master_name] && !$synchronizer} {
    fault "flop [$inst getName] ($master_name) was not swapped for a scan flop"
  }
  if {[string match SDF* $master_name] && $synchronizer} {
    fault "reset synchronizer flop [$inst getName] is a scan flop"
  }
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
    set domain($inst) [clock_root [$inst findITerm CLK]]
  }
}

set core_chains [dict get $settings SCAN_CORE_CHAINS]
set chain_count [expr {$core_chains + 1}]
set stitched 0
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted_domain [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net eq "NULL"} {
    fault "scan_in\[$chain\] has no net"
    continue
  }
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $chain forks or breaks after [llength $loads] loads at [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fault "chain $chain ends at $item"
      }
      break
    }
    if {[info exists on_chain($item)]} {
      fault "flop [$item getName] is on two chains or a loop"
      break
    }
    set on_chain($item) $chain
    if {$domain($item) ne $wanted_domain} {
      fault "chain $chain ($wanted_domain) holds [$item getName] on $domain($item)"
    }
    incr length
    set last $item
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault "flop [$item getName] on chain $chain drives nothing"
      break
    }
  }
  puts "chain $chain: $length flops on $wanted_domain"
  lappend chain_lengths $length
  incr stitched $length
  if {$last ne ""} {
    set source [source_register [$last findITerm D]]
    if {$source ne "" && [info exists domain($source)] && $domain($source) ne $domain($last)} {
      fault "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
  }
}
set core_lengths [lrange $chain_lengths 0 [expr {$core_chains - 1}]]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fault "core chain lengths $core_lengths differ by more than one flop"
}
if {$stitched != [llength $scan_flops]} {
  fault "$stitched of [llength $scan_flops] scan flops are on chains"
}

# Scan enable reaches every scan flop through repeaters alone
set enabled 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set nets [lassign $nets current]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
      incr enabled
    } elseif {[is_repeater $inst]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {$enabled != [llength $scan_flops]} {
  fault "scan_en reaches $enabled of [llength $scan_flops] scan flops"
}

foreach item $faults {
  puts "FAULT: $item"
}
if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: clean"
