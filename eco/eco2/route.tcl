# ECO 2: routing of the changed nets alone, in a scratch database
# The router also moves the wires of nets next to the ones it routes, clock
# trunks among them. Every net that the ECO left alone is therefore made
# special here, with its routed shapes as special wires, so that the router
# sees it as fixed metal. The scratch database is read from the DEF, and
# only the changed nets' wiring is taken back (splice.py).

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco2_1_trim.def
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set route_nets [dict create]
foreach name [split [string trim [read [open $::env(RESULTS_DIR)/eco2_route_nets.txt]]] "\n"] {
  dict set route_nets $name 1
}

# Pins gained by nets that keep their 2.0 wiring
set gained [dict create]
foreach line [split [string trim [read [open $::env(RESULTS_DIR)/eco2_pin_changes.txt]]] "\n"] {
  if {[lindex $line 0] eq "gained"} {
    dict lappend gained [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
  }
}

proc swire_copy {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A kept net with gained pins is routed from its gained pins to the nearest
# of its other pins only (the anchor), with its 2.0 wiring held as special
# wiring of the same net. Its other pins are taken off in this scratch
# database alone. A kept net without a gained pin is held like any other.
set branch_nets {}
foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $gained $name]} {
    dict unset route_nets $name
    continue
  }
  set new_pins {}
  foreach item [dict get $gained $name] {
    lassign $item cell pin
    set iterm [[$block findInst $cell] findITerm $pin]
    if {[$iterm getNet] ne $net} {
      error "ECO 2: $cell/$pin is not on $name"
    }
    lappend new_pins $iterm
  }
  set keep $new_pins
  foreach iterm $new_pins {
    set best {}
    foreach other [$net getITerms] {
      if {$other in $new_pins} continue
      lassign [centre_of $other] x y
      lassign [centre_of $iterm] gx gy
      set away [expr {hypot($x - $gx, $y - $gy)}]
      if {$best eq {} || $away < [lindex $best 1]} {
        set best [list $other $away]
      }
    }
    lappend keep [lindex $best 0]
    puts "ECO 2: $name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joined at [[[lindex $best 0] getInst] getName]/[[[lindex $best 0] getMTerm] getName], [format %.2f [expr {[lindex $best 1] / 1000.0}]] um"
  }
  foreach other [$net getITerms] {
    if {$other ni $keep} {
      $other disconnect
    }
  }
  swire_copy $net
  lappend branch_nets $name
}

# Held nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $route_nets [$net getName]] || [$net isSpecial] || [$net getName] in $branch_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO 2: $held nets held, [dict size $route_nets] to route"

# Routing
# The changed nets stay within the spare group's neighbourhood, so they are
# kept off the upper layers to change as few masks as the router allows.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO2_TOP_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(ECO2_TOP_LAYER) 0.25
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO2_TOP_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1

foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "ECO 2: $name has no wire after routing"
  }
}
write_def $::env(RESULTS_DIR)/eco2_2_scratch.def
