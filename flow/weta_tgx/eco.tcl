source [file join [file dirname [info script]] .. lib load.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]
load_block $::env(TGX_DB) $::env(TGX_SDC)

eco_round 0 5

write_db [file join $::env(TGX_OUT) eco.odb]
