# gatesyn script: mle at the slow corner
#   gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES...

set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set threads [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
# The first file sets the units, so a cell library comes first and the
# macros' own views, in ns and pF, come last.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Cells kept out
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and later
# swapped for SDFH. Scan flops and clock gates come only from the RTL and the
# scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Registers
# Keep every register of the RTL by name and polarity so that the netlist
# pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_thread_count $threads

# Design
read_rtl -top mle {*}$rtl_files

# The reset synchronizers keep their own bypass multiplexer. Merged into the
# logic behind it, a reset input would reach that logic past the case
# analysis on scan_mode that the functional mode relies on. The core
# synchronizer's three copies are equal registers, and each keeps its own
# small net to its loads.
set_dont_touch [get_cells -hierarchical {*_reset}]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/mle.v
