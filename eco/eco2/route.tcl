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
read_def $::env(RESULTS_DIR)/eco2_1_edit.def
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set route_nets [dict create]
foreach name [split [string trim [read [open $::env(RESULTS_DIR)/eco2_route_nets.txt]]] "\n"] {
  dict set route_nets $name 1
}

# Held nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $route_nets [$net getName]] || [$net isSpecial]} {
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
