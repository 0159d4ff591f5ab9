# Port buffers
# Global placement puts a buffer at every port that switches. Timing repair
# may later remove one on a tight path and rebuild the logic behind the port,
# so each is marked dont_touch as soon as global placement is done. No net
# is added or renamed.

set kept 0
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [[$bterm getNet] getITerms]
  if {![llength $iterms]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set ends $iterms
  } else {
    set ends [expr {[llength $iterms] == 1 ? $iterms : {}}]
  }
  set buffered [llength $ends]
  foreach iterm $ends {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    foreach iterm $ends {
      [$iterm getInst] setDoNotTouch 1
    }
    incr kept
  } else {
    lappend bare [$bterm getName]
  }
}
puts "port buffers: $kept ports keep theirs, [llength $bare] have none: [lrange $bare 0 9]"

# Buffers for bare inputs
# Global placement leaves an input without a buffer when it reaches only a
# reset synchronizer and its scan bypass (ring_rst_n). Such a port gets a
# buffer here on a net of its own: every load moves to the new net, and the
# port's net keeps its name with the buffer's input alone on it. The buffer
# starts on the pin, and detailed placement legalizes it.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added {}
foreach name $bare {
  if {$name in $clock_ports} continue
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getIoType] ne "INPUT"} continue
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set net [odb::dbNet_create [ord::get_db_block] "${name}_port"]
  set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master "${name}_port_buffer"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend added $name
}
if {[llength $added]} {
  global_connect
}
puts "port buffers: added to [llength $added] bare inputs: $added"
