# Port register regions
# The header bus leaves only 373 ps of the cycle, enough for a buffer and the
# wire to a register at the west edge, so the registers that its inputs reach
# are held in a strip along that edge. The readies of the east edge have 640
# ps and the same treatment. The regions are inclusive: other cells may share
# them.

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Registers within a few gates of the given input ports
proc port_registers {patterns depth} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  dict values $found
}

# A strip of the core along one edge, in database units
proc edge_strip {edge width_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {int($width_um * [$block getDbUnitsPerMicron])}]
  switch $edge {
    west { list [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax] }
    east { list [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] [$core yMax] }
  }
}

proc port_region {name patterns edge width_um} {
  set block [ord::get_db_block]
  set registers [port_registers $patterns 3]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[edge_strip $edge $width_um]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "port regions: $name holds [llength $registers] registers within $width_um um of the $edge edge"
}

# Header inputs at the west edge, and the receive readies of the results and
# unlink events at the east edge, where they enable the output registers
port_region header_ports {hdr_valid hdr_data*} west $::env(PORT_REGION_WIDTH)
port_region result_ports {res_ready unlink_ready} east $::env(PORT_REGION_WIDTH)
