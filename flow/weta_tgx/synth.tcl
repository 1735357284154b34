# The partition joins as a hardened block, and OpenROAD's Verilog reader
# takes no parameters on an instance, so its instances lose theirs here.
set dump [tee -q -s result.string dump t:tgx_port]
set names {}
foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:tgx_port
}
