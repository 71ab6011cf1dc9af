read_db $::env(PLACED_DB)
foreach library $::env(LIBS) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(SIGNOFF_MODE) func
source $::env(SDC)
if {[info exists ::env(VIEW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  if {[info exists ::env(VIEW_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# TIMING VIEW
# One corner a session: with both corners loaded the fast view takes the slow clock-to-output and hides
# hold misses at the top.
write_timing_model -library_name rmc_slice_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# PHYSICAL VIEW
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
