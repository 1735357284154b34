# Read a block's database with the corner's Liberty and its constraints, for
# the scripts that run outside the flow's stages.
proc load_block {database constraints} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $database
  read_sdc $constraints
  source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
}
