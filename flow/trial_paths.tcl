# Failing paths of a stage at the slow corner, for the 1 GHz trial
#   REPORT_STAGE: the stage's database, such as 3_place
#   PATHS_OUT: folder for paths.tsv, worst.rpt, header.rpt and request.rpt
#   PATHS_SLACK_MAX: endpoints up to this setup slack go into paths.tsv (ps)

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

if {[string match {[4-6]*} $stage]} {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string match {6*} $stage] && [file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {[string match {5*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set out_dir $::env(PATHS_OUT)
file mkdir $out_dir

# One line for each endpoint up to the slack asked for
# The depth counts the cells between the launching register, macro or port
# and the capturing one, buffers and inverters among them, which are also
# given alone.
set tsv [open $out_dir/paths.tsv w]
puts $tsv "slack_ps\tstart\tend\tdepth\tbuffers\tdata_ps"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(PATHS_SLACK_MAX) -sort_by_slack]
foreach path $paths {
  set points [get_property $path points]
  set ends {}
  foreach point [list [lindex $points 0] [lindex $points end]] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend ends [get_name [get_property $pin instance]]
    }
  }
  set cells {}
  set buffers 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    set name [get_name $inst]
    if {[lsearch -exact $ends $name] >= 0 || [lsearch -exact $cells $name] >= 0} {
      continue
    }
    lappend cells $name
    set master [get_property $inst ref_name]
    if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
      incr buffers
    }
  }
  set depth [llength $cells]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  puts $tsv [format "%.2f\t%s\t%s\t%d\t%d\t%.1f" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $depth $buffers [expr {$end_arrival - $start_arrival}]]
}
close $tsv
puts "endpoints up to $::env(PATHS_SLACK_MAX) ps: [llength $paths]"

# The 20 worst paths in full
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 > $out_dir/worst.rpt

# Header inputs, setup and hold, with the hold buffers on each path
set header_ports [get_ports {hdr_valid hdr_data[*]}]
report_checks -path_delay max -from $header_ports -group_path_count 3 -endpoint_path_count 1 -digits 1 > $out_dir/header.rpt
report_checks -path_delay min -from $header_ports -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $out_dir/header.rpt
# The hold buffers are counted on the fast-corner hold paths and on the
# slow-corner setup paths, where their delay is paid again.
foreach check {min max} {
  set padded 0
  set padding_total 0.0
  set padding_worst 0.0
  set header_paths [find_timing_paths -path_delay $check -from $header_ports -group_path_count 100000 -endpoint_path_count 1]
  foreach path $header_paths {
    set padding 0.0
    set previous 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[string match {hold*} [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
        set padding [expr {$padding + $arrival - $previous}]
      }
      set previous $arrival
    }
    if {$padding > 0.0} {
      incr padded
      set padding_total [expr {$padding_total + $padding}]
      set padding_worst [expr {max($padding_worst, $padding)}]
    }
  }
  puts [format "header inputs, %s paths: %d endpoints, %d with hold buffers, %.1f ps of hold buffers at most on one path, %.1f ps on average" \
    $check [llength $header_paths] $padded $padding_worst [expr {$padded ? $padding_total / $padded : 0.0}]]
}

# The count's zero test in the renumbering engine, into the pass state and
# into the request that goes to the pipeline
set count_registers [get_cells {u_pipeline.quarter_count_q*}]
set phase_registers [get_cells {u_pipeline.u_renumber.phase_q*}]
report_checks -path_delay max -from $count_registers -to $phase_registers -digits 1 > $out_dir/request.rpt
report_checks -path_delay max -from $count_registers -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $out_dir/request.rpt
puts "count registers [llength $count_registers], phase registers [llength $phase_registers]"
