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
