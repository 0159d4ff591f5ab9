# Pin placement by interface and edge

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Spread ports evenly over a stretch of one edge, from and to as shares of
# that edge, west to east or south to north. Pins snap to the nearest free
# track on the die boundary.
proc place_on_edge {edge names from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die_x0 [expr {[$die xMin] / $dbu}]
  set die_y0 [expr {[$die yMin] / $dbu}]
  set die_x1 [expr {[$die xMax] / $dbu}]
  set die_y1 [expr {[$die yMax] / $dbu}]
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge"
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set share [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set layer M4; set location [list $die_x0 [expr {$die_y0 + $share * $die_height}]] }
      east  { set layer M4; set location [list $die_x1 [expr {$die_y0 + $share * $die_height}]] }
      south { set layer M5; set location [list [expr {$die_x0 + $share * $die_width}] $die_y0] }
      north { set layer M5; set location [list [expr {$die_x0 + $share * $die_width}] $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Headers, west edge
place_on_edge west [port_names {hdr_valid hdr_ready hdr_data[*]}] 0.10 0.90

# Results and unlink events, east edge
place_on_edge east [port_names {res_valid res_ready res_data[*]}] 0.30 0.95
place_on_edge east [port_names {unlink_valid unlink_ready unlink_data[*]}] 0.05 0.28

# Posts on the west half and completions on the east half of the south edge
place_on_edge south [port_names {post_valid post_ready post_data[*]}] 0.08 0.45
place_on_edge south [port_names {cpl0_valid cpl0_ready cpl0_data[*] cpl1_valid cpl1_ready cpl1_data[*]}] 0.62 0.96

# Clocks, resets, ring and scan, north edge
# The core clock enters at the west end, near the header port registers.
place_on_edge north [port_names {clk}] 0.01 0.02
place_on_edge north [port_names {rst_n scan_en scan_mode}] 0.03 0.06
place_on_edge north [port_names {scan_in[*] scan_out[*]}] 0.06 0.20
place_on_edge north [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}] 0.22 0.55
