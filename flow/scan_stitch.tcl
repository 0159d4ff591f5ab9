# Scan stitching by location
# Chains 0 to SCAN_CORE_CHAINS-1 hold the clk flops and the last chain the
# ring_clk flops, as the scan ports are assigned. No chain crosses between
# clocks, so none needs a lockup latch for that. Each core chain takes a
# vertical strip of the core and runs down its west half and back up its east
# half, so it starts and ends near the scan pins on the north edge. The core
# chains differ in length by one flop at most.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The register that drives a pin through buffers and inverters, or nothing
proc source_register {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master_name]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock domain, and the first stages of synchronizers
set domain_flops(clk) {}
set domain_flops(ring_clk) {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists domain_flops($root)]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  lappend domain_flops($root) $inst
  set domain($inst) $root
}
foreach inst [concat $domain_flops(clk) $domain_flops(ring_clk)] {
  set source [source_register [$inst findITerm D]]
  if {$source ne "" && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
    lappend first_stages $inst
  } elseif {$source ne "" && ![info exists domain($source)]} {
    set source_root [clock_root [$source findITerm CLK]]
    if {$source_root ne "" && $source_root ne $domain($inst)} {
      lappend first_stages $inst
    }
  }
}

# Down the west half of a strip and up the east half, in 2 um steps
proc strip_order {flops x_split} {
  set down {}
  set up {}
  foreach inst $flops {
    lassign [center $inst] x y
    if {$x < $x_split} {
      lappend down [list $inst $x $y]
    } else {
      lappend up [list $inst $x $y]
    }
  }
  set order {}
  foreach inst [lsort -real -decreasing -index 2 $down] {
    lappend order [lindex $inst 0]
  }
  foreach inst [lsort -real -increasing -index 2 $up] {
    lappend order [lindex $inst 0]
  }
  return $order
}

proc split_chains {flops count} {
  set by_x {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend by_x [list $inst $x]
  }
  set by_x [lsort -real -index 1 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $by_x $first $last]
    if {![llength $members]} {
      lappend chains {}
      continue
    }
    set middle [lindex $members [expr {[llength $members] / 2}] 1]
    lappend chains [strip_order [lmap member $members { lindex $member 0 }] $middle]
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage: move such a flop
# ahead of the last ordinary one.
proc settle_end {order first_stages} {
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && [lsearch -exact $first_stages [lindex $order $index]] >= 0} {
    incr index -1
  }
  if {$index < 0 || $index == $last} {
    return $order
  }
  set ordinary [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $ordinary]]
}

set core_count $::env(SCAN_CORE_CHAINS)
set chains [split_chains $domain_flops(clk) $core_count]
lappend chains [strip_order $domain_flops(ring_clk) \
  [expr {[llength $domain_flops(ring_clk)] ? [lindex [center [lindex $domain_flops(ring_clk) 0]] 0] : 0}]]

# Falling-edge flops go last in their chain, so no lockup latch is needed
# between edges of one clock.
proc edge_last {order} {
  set rising {}
  set falling {}
  foreach inst $order {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  concat $rising $falling
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain 0
foreach order $chains {
  set order [settle_end [edge_last $order] $first_stages]
  set scan_in [$block findNet "scan_in\[$chain\]"]
  set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out_port eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  if {![llength $order]} {
    error "chain $chain has no flops"
  }

  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of_output $inst QN]
  }

  # The port's tie cell goes, and the last flop drives the port.
  set out_net [$scan_out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  $scan_out_port connect $previous
  odb::dbNet_destroy $out_net

  puts $report "chain $chain [expr {$chain < $core_count ? "clk" : "ring_clk"}] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $chain: [llength $order] flops"
  incr chain
}
close $report
puts "scan: [llength $first_stages] synchronizer first stages kept off chain ends"

source $::env(FLOW_DIR)/scan_enable.tcl
