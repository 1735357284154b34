source [file join [file dirname [info script]] .. lib load.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]
load_block $::env(TGX_DB) $::env(TGX_SDC)

# HOLD MARGIN
# Flat timing across the hierarchy found hold inside a partition 4 to 6 ps
# worse than the partition alone, so the partition repairs to 10 ps.
eco_round 0 10

write_db [file join $::env(TGX_OUT) eco.odb]
