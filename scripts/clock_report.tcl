# Clock insertion delay and skew of a routed layout

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# Built tree
# Before clock tree synthesis the clock ports drive the register clock pins
# straight, and any arrival measured there is not an insertion delay.
foreach port [all_inputs] {
  set direct [get_pins -quiet [get_fanout -from $port -pin_levels 1 -flat] -filter is_register_clock]
  if {[llength $direct]} {
    error "clock tree is not built: port [get_full_name $port] drives [llength $direct] register clock pins"
  }
}

read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The arrival properties crash before the timing graph is built, so we
# update timing first.
report_worst_slack -max -digits 1

# Port registers
set port_ends [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
set port_data [get_pins $port_ends -filter "name == D"]
set captures [get_pins -quiet -of_objects [get_cells -of_objects $port_data] -filter is_register_clock]
set launches [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only -flat] -filter is_register_clock]
set port_pins [lmap pin [concat $captures $launches] { get_full_name $pin }]

# Each arrival is the midpoint of early and late, the reference that the
# port budgets in the constraints count from.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "no propagated clock arrival at [get_full_name $pin]"
    }
    dict set times [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  return $times
}

set rows {}
proc add_row {group times} {
  if {![dict size $times]} {
    error "$group: no register found"
  }
  set values [dict values $times]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  lappend ::rows [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high $skew]
  set ::figures($group) [list $mean $skew]
}

# Registers, SRAMs and port registers by clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [all_registers -fall_clock $clock]]} {
    error "$name: registers on the falling edge are not measured"
  }
  set cells [all_registers -rise_clock $clock -cells]
  set flop_cells [get_cells -quiet $cells -filter "is_memory == 0"]
  set flops [arrivals [get_pins -quiet -of_objects $flop_cells -filter is_register_clock]]
  add_row $name $flops
  set memories [get_cells -quiet $cells -filter "is_memory == 1"]
  if {[llength $memories]} {
    add_row ${name}_sram [arrivals [get_pins -of_objects $memories -filter "direction == input && is_clock"]]
  }
  add_row ${name}_port_register [dict filter $flops script {pin time} { expr {$pin in $port_pins} }]
}

# Table and figures
set table [linsert $rows 0 [format "%-24s %6s %8s %8s %8s %8s" group pins min_ps mean_ps max_ps skew_ps]]
set out [open $::env(CLOCK_REPORT) w]
puts $out [join $table \n]
close $out
puts [join $table \n]

set port_skew 0
foreach group [lsort [array names figures]] {
  lassign $figures($group) mean skew
  puts [format "FIGURE %s_insertion_mean_ps %.1f" $group $mean]
  puts [format "FIGURE %s_skew_ps %.1f" $group $skew]
  if {[string match *_port_register $group]} {
    set port_skew [expr {max($port_skew, $skew)}]
  }
}
puts [format "FIGURE port_register_skew_ps %.1f" $port_skew]
