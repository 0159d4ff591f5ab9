# ECO 2: spare gates rewired on the 2.0 database
# No cell is added, moved or removed. The nets that find_nets.py found in
# the 2.0 netlist come from ECO2_NETS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_0_start.odb eco2_0_start.sdc
read_spef $::env(ECO2_SPEF)
source $::env(ECO2_NETS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets $eco2_nets
set report [open $::env(REPORTS_DIR)/eco2_edit.rpt w]

proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "ECO 2: net $name is not in the 2.0 database"
  }
  return $net
}

# The database keeps the brackets of a netlist name escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO 2: cell $name is not in the 2.0 database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Logic nets
# The count's test is taken in its true polarity, the net with the fewest
# gates behind it first, then the fewest loads. Each phase register must
# hold the state, not its complement, for an AND with the test to force
# PHASE_WAIT.
proc pick {items inverted} {
  set best {}
  foreach item $items {
    if {[dict get $item inverted] != $inverted} {
      continue
    }
    set rank [list [dict get $item depth] [llength [dict get $item loads]]]
    if {$best eq {} || [lindex $rank 0] < [lindex $best_rank 0] \
        || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $item
      set best_rank $rank
    }
  }
  if {$best eq {}} {
    error "ECO 2: no net of the 2.0 netlist in the needed polarity"
  }
  return [find_net [dict get $best net]]
}

set active_net [pick [dict get $nets active] 0]
set phase_registers {}
foreach item [dict get $nets phase_registers] {
  if {[dict get $item holds] ne "state"} {
    error "ECO 2: [dict get $item register] holds the complement of the state"
  }
  set inst [find_inst [dict get $item register]]
  if {[[[$inst findITerm D] getNet] getName] ne [dict get $item d]} {
    error "ECO 2: [dict get $item register]/D is not on [dict get $item d]"
  }
  lappend phase_registers $inst
}

# Spare groups
# Only groups within the spare reach of the pass-control registers (phase_q)
# are used. The phase inputs have little slack left (about 120 ps at SS), so
# no gate goes after the gate that drives them: every product term of that
# gate gets the count's test on its input with the most slack instead. The
# test itself is loaded by one buffer only, in the group nearest to its
# driver, because wiring it to the gates slowed its own paths by 85 ps in a
# first trial.
set engine_x 0.0
set engine_y 0.0
foreach inst $phase_registers {
  lassign [centre $inst] x y
  set engine_x [expr {$engine_x + $x / [llength $phase_registers]}]
  set engine_y [expr {$engine_y + $y / [llength $phase_registers]}]
}
set engine [list $engine_x $engine_y]

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_group_(\d+)_([a-z0-9]+)_(\d)$} [$inst getName] -> group function index]} {
    dict lappend groups $group $inst
  }
}

proc untouched {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp {^spare_group_\d+_tie_\d$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "ECO 2: net [$net getName] has no driver"
}

proc group_centre {members} {
  set xs [lmap inst $members {lindex [centre $inst] 0}]
  set ys [lmap inst $members {lindex [centre $inst] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}] \
    [expr {[tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0}]]
}

set reach [expr {$::env(SPARE_REACH) * $dbu}]
set candidates {}
dict for {group members} $groups {
  set here [group_centre $members]
  if {[distance $here $engine] <= $reach} {
    set cells [dict create]
    foreach inst $members {
      regexp {_([a-z0-9]+_\d)$} [$inst getName] -> key
      dict set cells $key $inst
    }
    lappend candidates [list $group $here $cells]
  }
}
puts $report "engine pass-control registers at ([format %.2f [expr {$engine_x / $dbu}]], [format %.2f [expr {$engine_y / $dbu}]]) um"
puts $report "groups within [expr {$reach / $dbu}] um: [lsort [lmap candidate $candidates {lindex $candidate 0}]]"

# Nearest free cells of a function to a point: the cells and the group
set taken_cells {}
proc nearest {point options_by_key} {
  global candidates taken_cells
  set best {}
  foreach candidate $candidates {
    lassign $candidate group here cells
    foreach keys $options_by_key {
      set option {}
      foreach key $keys {
        if {[dict exists $cells $key]} {
          lappend option [dict get $cells $key]
        }
      }
      if {[llength $option] != [llength $keys]} {
        continue
      }
      set free 1
      foreach inst $option {
        if {$inst in $taken_cells || ![untouched $inst]} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      set away [distance $here $point]
      if {$best eq {} || $away < [lindex $best 1]} {
        set best [list $option $away $group]
      }
      break
    }
  }
  if {$best eq {}} {
    error "ECO 2: no free $options_by_key within reach of the engine"
  }
  lappend taken_cells {*}[lindex $best 0]
  return $best
}

# Rewiring
# The spares and their tie nets are dont_touch, which the edit lifts for
# its own changes and sets again at the end.
set changed [dict create]
set kept_untouched {}
proc release {object} {
  global kept_untouched
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend kept_untouched $object
  }
}

proc touch {net} {
  global changed
  release $net
  dict set changed [$net getName] $net
}

# Pins that a routed net loses or gains. A routed net keeps its 2.0
# wiring: only its vias onto a lost pin are cut (trim.py), and a gained pin
# is joined to the wiring by a new branch (route.tcl), so that the layers
# above the new wiring keep their masks.
set pin_changes {}
proc lose {iterm} {
  global pin_changes
  set net [$iterm getNet]
  set box [$iterm getBBox]
  lappend pin_changes [list lost [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  touch $net
  $iterm disconnect
}
proc gain {iterm net} {
  global pin_changes
  $iterm connect $net
  touch $net
  if {[$net getWire] ne "NULL"} {
    lappend pin_changes [list gained [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lose $iterm
  }
  gain $iterm $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc drive {inst pin name} {
  set net [new_net $name]
  [$inst findITerm $pin] connect $net
  touch $net
  return $net
}

set used {}
proc use_cell {inst role} {
  global used report engine dbu
  release $inst
  lappend used $inst
  puts $report [format "  %-26s %-22s %-44s %6.2f um from the registers" [$inst getName] \
    [[$inst getMaster] getName] $role [expr {[distance [centre $inst] $engine] / $dbu}]]
  return $inst
}

puts $report "spares used:"

# Copy of the count's test
lassign [nearest [driver_point $active_net] {{buf_1}}] option away group
puts $report [format "active copy: spare_group_%s, %.2f um from the driver of %s" $group [expr {$away / $dbu}] [$active_net getName]]
set buffer [use_cell [lindex $option 0] "active"]
rewire $buffer A $active_net
set active_copy [drive $buffer Y eco2_active]

# State: one input of each product term of every phase input gate takes
# the AND with the count's test
set index 0
foreach inst $phase_registers item [dict get $nets phase_registers] {
  regexp {phase_q\\?\[(\d)\\?\]} [$inst getName] -> bit
  set driver [find_inst [dict get $item driver]]
  if {[[[$driver findITerm Y] getNet] getName] ne [dict get $item d]} {
    error "ECO 2: [dict get $item driver] does not drive [dict get $item d]"
  }
  foreach term [dict get $item terms] {
    set best {}
    foreach pin $term {
      set slack [get_property [get_pins [$driver getName]/$pin] slack_max]
      if {$best eq {} || $slack > [lindex $best 1]} {
        set best [list $pin $slack]
      }
    }
    lassign $best pin slack
    lassign [nearest [centre $driver] {{and2_1} {nand2_1 inv_2} {nand2_2 inv_1}}] option away group
    set iterm [$driver findITerm $pin]
    set old [$iterm getNet]
    puts $report [format "phase_q\[%s\] %s/%s (%s, %.1f ps of slack): spare_group_%s, %.2f um from the gate" \
      $bit [$driver getName] $pin [$old getName] $slack $group [expr {$away / $dbu}]]
    set role "[$driver getName]/$pin & active"
    if {[llength $option] == 1} {
      set gate [use_cell [lindex $option 0] $role]
      rewire $gate A $old
      rewire $gate B $active_copy
    } else {
      set gate [use_cell [lindex $option 0] "~($role)"]
      rewire $gate A $old
      rewire $gate B $active_copy
      set middle [drive $gate Y eco2_gate_${index}_inverted]
      set gate [use_cell [lindex $option 1] $role]
      rewire $gate A $middle
    }
    lose $iterm
    gain $iterm [drive $gate Y eco2_gate_${index}]
    incr index
  }
}

foreach object $kept_untouched {
  $object setDoNotTouch 1
}

# New nets are routed whole. A changed net that was routed in 2.0 keeps its
# wiring, cut at its lost pins and joined to its gained ones.
puts $report "nets changed: [dict size $changed]"
set route_list [open $::env(RESULTS_DIR)/eco2_route_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set state [expr {[$net getWire] eq "NULL" ? "new" : "trimmed"}]
  puts $report "  $name ($state, [llength [$net getITerms]] pins)"
  puts $route_list $name
}
close $route_list
set change_list [open $::env(RESULTS_DIR)/eco2_pin_changes.txt w]
foreach change $pin_changes {
  puts $change_list [join $change " "]
}
close $change_list

set spare_list [open $::env(RESULTS_DIR)/eco2_spares_used.txt w]
foreach inst $used {
  puts $spare_list [$inst getName]
}
close $spare_list
close $report

orfs_write_db $::env(RESULTS_DIR)/eco2_1_edit.odb
write_def $::env(RESULTS_DIR)/eco2_1_edit.def
