
# Layout steps
# The flow leaves scan enable free, so that shift paths and the scan enable
# tree are timed at the functional period and get their hold repaired. The
# sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Until the tree is built, the SRAM clock pins arrive 50 ps ahead of the
# registers, as the tree will hang them on its early taps. A pin latency
# outlives set_propagated_clock, so cts_post.tcl takes it off again.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set sram_cells [get_cells -hierarchical -filter {ref_name =~ fake*}]
  set_clock_latency -$::env(SRAM_CLOCK_LEAD) [get_pins -of_objects $sram_cells -filter {lib_pin_name =~ *clk}]
}

# scan_en is timed on clk here. Into the ring_clk registers the shift mode
# times it at sign-off, where both clocks run at 10 ns.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# In shift the reset inputs are timed ports, and hold at the reset
# synchronizers' first stages is checked there. The flow times it here too, so
# that hold repair pads those paths.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
