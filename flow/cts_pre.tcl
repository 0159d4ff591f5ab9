# Before the clock tree
# Clock wires are estimated on M5, where the tree's trunks run.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the clock net, so that the tree builder does not
# put them on a macro tree of their own; cts_post.tcl hangs them on the
# register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins set aside"
