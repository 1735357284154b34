# DESIGN AND CONSTRAINTS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TGX_DB)

# The database holds the built tree, so the SDC's own arrival calls and the
# ones below see propagated clocks.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints weta_tgx.func.sdc]

# The SPEF is read after the SDC because a set_load that follows it leaves
# the timing wrong until the SPEF is read again.
read_spef $::env(TGX_SPEF)

# MEAN ARRIVALS
set clocks {core apb}
for {set port 0} {$port < 8} {incr port} {
  lappend clocks link$port
}

# The link clocks have no register at the top, since their flops sit in the
# partitions, whose pins are not counted. at_mean_arrival then gives only
# '-clock CLOCK' and the SDC's delays count from the clock edge at the port,
# so their figure is 0. Any other clock must give a positive mean.
set lines {}
set errors {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    lappend errors "ERROR clock $clock is not defined"
    continue
  }
  if {[catch {at_mean_arrival $clock} words]} {
    lappend errors "ERROR clock $clock: $words"
    continue
  }
  if {[llength $words] == 2} {
    lappend lines [format "MEAN_ARRIVAL %s %.4f" $clock 0.0]
    continue
  }
  if {[catch {mean_clock_arrival $clock} arrival]} {
    lappend errors "ERROR clock $clock: $arrival"
    continue
  }
  if {![string is double -strict $arrival] || $arrival <= 0} {
    lappend errors "ERROR clock $clock has no mean arrival (read '$arrival')"
    continue
  }
  lappend lines [format "MEAN_ARRIVAL %s %.4f" $clock [expr {[sta::time_ui_sta $arrival] * 1e9}]]
}

if {[llength $errors]} {
  puts [join $errors \n]
  exit 1
}
puts [join $lines \n]
