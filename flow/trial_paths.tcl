# Failing paths of a stage at the slow corner, for the 1 GHz trial
#   REPORT_STAGE: the stage's database, such as 3_place
#   PATHS_OUT: folder for paths.tsv, worst.rpt, header.rpt and request.rpt

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

if {[string match {[4-6]*} $stage]} {
  set_propagated_clock [all_clocks]
}
if {[string match {5*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set out_dir $::env(PATHS_OUT)
file mkdir $out_dir

# One line for each failing endpoint
# The depth counts the cells between the launching register, macro or port
# and the capturing one, buffers and inverters among them, which are also
# given alone.
set tsv [open $out_dir/paths.tsv w]
puts $tsv "slack_ps\tstart\tend\tdepth\tbuffers\tdata_ps"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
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
  puts $tsv [format "%.1f\t%s\t%s\t%d\t%d\t%.1f" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $depth $buffers [expr {$end_arrival - $start_arrival}]]
}
close $tsv
puts "failing endpoints [llength $paths]"

# The 20 worst paths in full
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 > $out_dir/worst.rpt

# Header inputs, setup and hold, with the hold buffers on each path
set header_ports [get_ports {hdr_valid hdr_data[*]}]
report_checks -path_delay max -from $header_ports -group_path_count 3 -endpoint_path_count 1 -digits 1 > $out_dir/header.rpt
report_checks -path_delay min -from $header_ports -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $out_dir/header.rpt
set padded 0
set padding_total 0.0
set padding_worst 0.0
set header_min_paths [find_timing_paths -path_delay min -from $header_ports -group_path_count 100000 -endpoint_path_count 1]
foreach path $header_min_paths {
  set padding 0.0
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[string match {hold*} $name] && [get_property $pin direction] eq "output"} {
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
puts [format "header inputs: %d paths, %d with hold buffers, %.1f ps of hold buffers at most on one path, %.1f ps in all" \
  [llength $header_min_paths] $padded $padding_worst $padding_total]

# The count's zero test in the renumbering engine, into the pass state and
# into the request that goes to the pipeline
set count_registers [get_cells {u_pipeline.quarter_count_q*}]
set phase_registers [get_cells {u_pipeline.u_renumber.phase_q*}]
report_checks -path_delay max -from $count_registers -to $phase_registers -digits 1 > $out_dir/request.rpt
report_checks -path_delay max -from $count_registers -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $out_dir/request.rpt
puts "count registers [llength $count_registers], phase registers [llength $phase_registers]"
