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
  write_abstract_lef -bloat_occupied_layers $out/mle_bloated.lef

  # The chip routes over the block on M8 and M9 between our straps, so the
  # abstract obstructs those layers only where the M8 straps lie. The M9
  # straps are the VDD and VSS pins.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        lappend straps [format "     RECT  %s %s %s %s ;" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  if {$straps eq ""} {
    error "no M8 straps found for the abstract's obstructions"
  }

  set source [open $out/mle_bloated.lef]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set lef [open $out/mle.lef w]
  set in_obs 0
  set dropping 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set dropping [expr {$layer in {M8 M9}}]
    } elseif {$in_obs && $line eq "  END"} {
      puts $lef "    LAYER M8 ;"
      puts $lef [join $straps \n]
      set in_obs 0
      set dropping 0
    }
    if {!$dropping} {
      puts $lef $line
    }
  }
  close $lef
  file delete $out/mle_bloated.lef

  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mle.v
}
