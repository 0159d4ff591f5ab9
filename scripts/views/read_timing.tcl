# Read a Liberty model, a SPEF or an SDC back against the netlist

foreach lib $::env(VIEWS_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design mle

foreach port [get_ports *] {
  puts "netlist port [get_full_name $port] [get_property $port direction]"
}

# Parasitics of one corner
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    if {[string match "Found *" $line]} {
      puts $line
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    # A pin that cannot be found counts as loaded, so that the check fails.
    set pin [get_pins -quiet $name]
    set loads 0
    if {$pin eq ""} {
      set loads unknown
    } elseif {[$pin net] ne "NULL"} {
      set net [get_nets -of_objects $pin]
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    puts "spef unannotated $name $loads"
  }
}

# The block's own timing model
if {[info exists ::env(VIEWS_MODEL)]} {
  read_liberty $::env(VIEWS_MODEL)
  set cell [get_lib_cells -quiet */mle]
  if {$cell eq ""} {
    puts "error: the model has no cell mle"
    exit 1
  }
  foreach pin [get_lib_pins -of_objects $cell] {
    puts "model pin [get_name $pin] [get_property $pin direction]"
  }
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs
  }
  puts "model arcs $arcs"
}

# Constraints of one mode
if {[info exists ::env(VIEWS_SDC)]} {
  read_sdc $::env(VIEWS_SDC)
  foreach clock [all_clocks] {
    puts "sdc clock [get_name $clock] [get_property $clock period]"
  }
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock
}
