# ECO 2: the worst path through each used spare, at one corner
# One corner a session. Setup is read at the slow corner and hold at the
# fast one, on the ECO layout with the sign-off's extraction of that corner
# and the func-mode constraints. The used spares come from
# eco/eco2/spares_used.txt. A spare with no path through it stops the
# script.

foreach lef $::env(SP_LEFS) {
  read_lef $lef
}
foreach lib $::env(SP_LIBERTY) {
  read_liberty $lib
}
read_def $::env(SP_DEF)
read_spef $::env(SP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SP_SDC)
set_propagated_clock [all_clocks]

set side $::env(SP_SIDE)
set spares {}
foreach line [split [read [open $::env(SP_SPARES)]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend spares $line
}
puts "spare paths, $::env(SP_CORNER), [expr {$side eq "max" ? "setup" : "hold"}], func mode"
set worst {}
foreach spare $spares {
  set pin [get_pins -quiet $spare/Y]
  if {[llength $pin] != 1} {
    error "spare_paths: no output pin $spare/Y"
  }
  set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    error "spare_paths: no timed path through $spare/Y"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "  %-26s %8.1f ps  to %s" $spare $slack $end]
  if {$worst eq {} || $slack < [lindex $worst 1]} {
    set worst [list $spare $slack]
  }
}
puts [format "worst: %s %.1f ps" {*}$worst]
