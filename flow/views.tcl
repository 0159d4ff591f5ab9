# Hand-off views of the final layout, one corner or mode a session
#   VIEW_CORNER: slow, typical or fast
#   VIEW_MODE: func (default) or shift, which writes only its SDC
#   VIEW_SDC: the mode's constraints without port drivers
#   VIEW_DIR: where the views go
# With several corners loaded, a view takes the slow corner's clock to
# output, which hides hold at the top, so each corner has a session.

set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set out $::env(VIEW_DIR)
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The constraints are written out resolved, so the chip team's tools need
# none of the helpers that our SDC sources.
write_sdc -no_timestamp $out/mle_$mode.sdc
if {$mode ne "func"} {
  exit
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/mle_$corner.spef
write_timing_model $out/mle_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/mle.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mle.v
}
