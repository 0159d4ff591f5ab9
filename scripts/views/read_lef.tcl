# Read the abstract back with the netlist and print what it holds

read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)
read_verilog $::env(VIEWS_NETLIST)
link_design mle

set master [[ord::get_db] findMaster mle]
if {$master eq "NULL"} {
  puts "error: the LEF has no macro mle"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "lef size %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Pins with their layers and the edge they touch
foreach mterm [$master getMTerms] {
  set layers {}
  set sides {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend layers [$layer getName]
      if {[$box xMin] <= 0} { lappend sides west }
      if {[$box xMax] >= $width} { lappend sides east }
      if {[$box yMin] <= 0} { lappend sides south }
      if {[$box yMax] >= $height} { lappend sides north }
    }
  }
  set layers [lsort -unique $layers]
  set sides [lsort -unique $sides]
  if {$sides eq ""} {
    set sides inside
  }
  puts "lef pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [join $layers ,] [join $sides ,]"
}

# Obstructions by layer, as a share of the outline
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  set name [$layer getName]
  if {![info exists area($name)]} {
    set area($name) 0.0
  }
  set area($name) [expr {$area($name) + double([$box getDX]) * [$box getDY]}]
}
foreach name [lsort [array names area]] {
  puts [format "lef obs %s %.3f" $name [expr {$area($name) / (double($width) * $height)}]]
}

# Ports of the netlist
foreach bterm [[ord::get_db_block] getBTerms] {
  puts "netlist port [$bterm getName] [$bterm getSigType] [$bterm getIoType]"
}
