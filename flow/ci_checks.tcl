# Checks of a placed stage: constraints, macros and supplies
#   CHECK_STAGE: the stage's database, such as 3_place
#   MLE_FLOW_SDC: the flow's constraints, read again here

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Constraints that match nothing
# Every query of the SDC is watched, and one that finds nothing counts as a
# fault unless it was asked with -quiet.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::watched_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(MLE_FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::watched_$command $command
}
foreach query $::unmatched {
  lappend faults "constraint matches nothing: $query"
}

# Unconstrained endpoints, clocks and loops
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend faults "check_setup found unconstrained or unclocked logic"
}

# Macros: placed, fixed, inside the core, on the grid, turned only in the
# plane of their pins, clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}
# Macro pins on M4 must lie on its tracks, or the router finds no access to
# them.
set m4 [[ord::get_db_tech] findLayer M4]
set track_grid [$block findTrackGrid $m4]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
foreach inst $macros {
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {"M4" ni $layers} continue
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($center - $track_origin) % $track_step} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend faults "macro [$inst getName] has $off_track pins off the M4 tracks"
  }
}

foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getId] > [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend faults "supply net $net_name: $message"
  }
}

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "ci checks: [llength $faults] faults"
  exit 1
}
puts "ci checks: clean"
