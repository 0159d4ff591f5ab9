# ECO 1: netlist edit, placement, scan and clock on the 1.0 database
# Reads the patch that scripts/eco_cones.py made from the 1.0 and the
# patched synthesized netlists. Every 1.0 cell keeps its place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_0_start.odb eco1_0_start.sdc
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco1_edit.rpt w]

# 1.0 cells and their placement status, and the nets that had wires
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# New nets and cells
# Cells keep the patched netlist's names behind a prefix, registers their
# own names, so that the equivalence check pairs them.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# The database keeps the brackets of a netlist name escaped, as a name
# read from Verilog has them; a new name must follow, or the layout's own
# name and the one in the parasitics part.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set name [database_name eco1_$name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc driven_net {inst_name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# The port's own net, or the net behind its input buffer
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set tie_nets [dict create]
proc source_net {spec} {
  global tie_nets
  set block [ord::get_db_block]
  set kind [lindex $spec 0]
  switch $kind {
    new {
      return [eco_net [lindex $spec 1]]
    }
    old {
      lassign $spec kind driver pin old_net
      set net [driven_net $driver $pin]
      if {$net eq "NULL"} {
        set net [$block findNet $old_net]
      }
      if {$net eq "NULL"} {
        error "ECO: 1.0 net $old_net (driver $driver/$pin) is not in the database"
      }
      return $net
    }
    register {
      lassign $spec kind register pin
      set net [driven_net $register $pin]
      if {$net eq "NULL"} {
        error "ECO: register $register has no net on $pin"
      }
      return $net
    }
    input {
      lassign $spec kind register pin
      set net [driven_net $register $pin]
      if {$net eq "NULL"} {
        error "ECO: register $register has no net on $pin"
      }
      return $net
    }
    port {
      return [port_net [lindex $spec 1]]
    }
    const {
      set value [lindex $spec 1]
      if {![dict exists $tie_nets $value]} {
        set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set tie [odb::dbInst_create $block $master eco1_tie$value]
        set net [odb::dbNet_create $block eco1_tie${value}_net]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
        dict set tie_nets $value $net
      }
      return [dict get $tie_nets $value]
    }
  }
  error "ECO: unknown pin source $spec"
}

# Registers take their scan twins, as in the flow's scan swap
proc eco_master {name register} {
  if {$register && [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return $name
}

# Inputs of the rewired registers are read before any pin moves
set register_inputs [dict create]
foreach item $eco_rewired {
  lassign $item inst_name pin
  dict set register_inputs $inst_name/$pin [driven_net $inst_name $pin]
}
foreach cell $eco_cells {
  foreach pin_spec [lindex $cell 3] {
    if {[lindex $pin_spec 1] eq "input"} {
      set key [lindex $pin_spec 2]/[lindex $pin_spec 3]
      if {![dict exists $register_inputs $key]} {
        dict set register_inputs $key [driven_net [lindex $pin_spec 2] [lindex $pin_spec 3]]
      }
    }
  }
}

set clock_port [$block findNet clk]
set scan_enable [$block findNet scan_en]
set new_cells {}
set new_registers {}
foreach cell $eco_cells {
  lassign $cell name master_name register pins
  set master [$db findMaster [eco_master $master_name $register]]
  if {$master eq "NULL"} {
    error "ECO: no master for $master_name"
  }
  set inst_name [database_name [expr {$register ? $name : "eco1_$name"}]]
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_cells $inst
  foreach pin_spec $pins {
    set pin [lindex $pin_spec 0]
    set spec [lrange $pin_spec 1 end]
    if {$register && $pin eq "CLK"} {
      continue
    }
    if {[lindex $spec 0] eq "input"} {
      set net [dict get $register_inputs [lindex $spec 1]/[lindex $spec 2]]
    } else {
      set net [source_net $spec]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  if {$register} {
    [$inst findITerm SE] connect $scan_enable
    lappend new_registers $inst
  }
}
puts $report "cells added: [llength $new_cells] ([llength $new_registers] registers)"

# Changed registers take their new inputs
foreach item $eco_rewired {
  lassign $item inst_name pin
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [source_net [lrange $item 2 end]]
  $iterm connect $net
  touch $net
}
puts $report "register inputs rewired: [llength $eco_rewired]"

# Dead logic
# Gates whose outputs no longer reach a load are removed, and then the
# buffers and gates that fed only them, until none is left.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        return 0
      }
    }
  }
  if {$outputs == 0} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} [$master getName]]}]
}

set removed {}
set candidates {}
foreach item $eco_rewired {
  lassign $item inst_name pin
  set old [dict get $register_inputs $inst_name/$pin]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [$iterm getInst]
    }
  }
}
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {[lsearch -exact $removed [$inst getName]] >= 0 || ![is_dead $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      touch $net
      if {[$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend next [$other getInst]
          }
        }
      }
    }
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  set candidates $next
}
puts $report "cells removed: [llength $removed]"
foreach name $removed {
  puts $report "  removed $name"
}
orfs_write_db $::env(RESULTS_DIR)/eco1_1_edit.odb

# Placement
# New cells start at the mean place of the 1.0 cells that they connect
# to, then of their new neighbours, and legalization moves only them.
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        set box [$peer getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $places
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set places [neighbours $inst]
    if {![llength $places]} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

# The fill goes and comes back after routing
set fillers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach fill $::env(FILL_CELLS) {
    if {$master_name eq $fill} {
      odb::dbInst_destroy $inst
      incr fillers
      break
    }
  }
}
puts $report "fill cells taken out: $fillers"
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/eco1_2_place.odb

# Clock
# Each new register joins the leaf of the clock tree that drives the
# nearest 1.0 register clocked straight from clk, with no clock gate.
proc clock_leaf_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} {
      continue
    }
    lappend sinks $inst
  }
  return $sinks
}

# A leaf is taken only if its tree reaches clk through buffers alone
proc from_clk {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaf_sinks {}
foreach sink [clock_leaf_sinks] {
  if {[dict exists $start_status [$sink getName]] && [from_clk [[$sink findITerm CLK] getNet]]} {
    lappend leaf_sinks $sink
  }
}
if {![llength $leaf_sinks]} {
  error "ECO: no clk leaf found"
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
foreach inst $new_registers {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach sink $leaf_sinks {
    lassign [center $sink] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf_net
  touch $leaf_net
  puts $report "clock [$inst getName] on [$leaf_net getName] beside [$best getName]"
}

# Scan
# The new registers form one run, in order of place, inserted into the
# chain of the 1.0 scan flop nearest to the run's first register, just
# ahead of that flop.
set order {}
set left $new_registers
set here [center [lindex $left 0]]
while {[llength $left]} {
  set best_index 0
  set best_distance -1
  set index 0
  foreach inst $left {
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $left $best_index]
  lappend order $inst
  set here [center $inst]
  set left [lreplace $left $best_index $best_index]
}
set last [lindex $order end]
lassign [center $last] x y
set anchor ""
set anchor_distance 0
foreach sink $leaf_sinks {
  if {![string match SDF* [[$sink getMaster] getName]]} {
    continue
  }
  lassign [center $sink] sx sy
  set distance [expr {abs($sx - $x) + abs($sy - $y)}]
  if {$anchor eq "" || $distance < $anchor_distance} {
    set anchor $sink
    set anchor_distance $distance
  }
}
set anchor_si [$anchor findITerm SI]
set previous [$anchor_si getNet]
touch $previous
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block scan_[$inst getName]_QN]
    [$inst findITerm QN] connect $qn
  }
  set previous $qn
  touch $qn
}
$anchor_si disconnect
$anchor_si connect $previous
puts $report "scan: [llength $order] registers inserted ahead of [$anchor getName]"
orfs_write_db $::env(RESULTS_DIR)/eco1_3_clock_scan.odb

# Timing of the new and changed nets
# Repair may size and buffer only what the ECO added: every 1.0 cell and
# every net that the edit left alone is held as it is.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc slack_line {label} {
  set line "$label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  append line ", hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  return $line
}
puts $report [slack_line "estimate before repair"]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![string match eco1_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
puts $report [slack_line "estimate after repair"]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# 1.0 cells get their own status back, and every net of a cell that the
# ECO added is routed
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
    continue
  }
  if {[$inst getMaster] ne "NULL" && [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0} {
    incr added
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts $report "cells added after repair: $added"
orfs_write_db $::env(RESULTS_DIR)/eco1_3_repair.odb

# Supplies and routing of the touched nets
global_connect
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets to route: $rerouted"
global_route -end_incremental
close $report
orfs_write_db $::env(RESULTS_DIR)/eco1_4_groute.odb
write_sdc $::env(RESULTS_DIR)/eco1_4_groute.sdc
