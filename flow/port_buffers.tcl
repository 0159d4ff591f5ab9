# Port buffers
# Every port that switches keeps buffers between it and the logic, such as
# the one that placement put at each port or the root of the scan enable tree.
# Timing repair may remove or rebuild such a buffer, so each one is marked
# dont_touch here, and a port that has lost its buffer gets a new one.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# A new buffer goes between the port and its old net, which keeps its loads
# or driver, so no dont_touch pin has to move.
proc add_port_buffer {bterm master index} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set port_net [odb::dbNet_create $block "[$bterm getName]_port"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

set kept 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk ring_clk}} continue
  set iterms [[$bterm getNet] getITerms]
  if {![llength $iterms]} continue

  # An input must reach repeaters alone, an output one repeater alone.
  if {[$bterm getIoType] eq "INPUT"} {
    set ends $iterms
  } else {
    set ends [expr {[llength $iterms] == 1 ? $iterms : {}}]
  }
  set buffered [llength $ends]
  foreach iterm $ends {
    if {![is_buffer [$iterm getInst]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    foreach iterm $ends {
      [$iterm getInst] setDoNotTouch 1
    }
    incr kept
  } else {
    add_port_buffer $bterm $buffer_master $added
    incr added
  }
}
global_connect
puts "port buffers: $kept ports kept their buffers, $added got a new one"
