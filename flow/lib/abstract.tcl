source [file join [file dirname [info script]] load.tcl]
load_block $::env(TGX_DB) $::env(TGX_SDC)
estimate_parasitics -placement

# The top adds its own insertion delay, so the view starts at the pin.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(TGX_CORNER) \
  [file join $::env(TGX_OUT) ${design}_$::env(TGX_CORNER).lib]
if {$::env(TGX_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(TGX_OUT) $design.lef]
}
