# PARTITION CROSSINGS
# Read after either mode's constraints in flat timing only, where the
# partitions' own registers are seen. Inside each copy, core and that port's
# link clock meet only in the asynchronous FIFOs' Gray pointers and held
# words and in the reset and flag synchronizers, which the partition bounds
# by one core cycle with no hold relation. Each copy keeps that bound.
foreach clock_port [get_ports p*_link_clk] {
  regexp {^p([0-9]+)_} [get_name $clock_port] -> port
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core] -to [get_clocks link$port]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks link$port] -to [get_clocks core]
  # No hold relation across the crossing, as inside the partition.
  set_false_path -hold -from [get_clocks core] -to [get_clocks link$port]
  # The other direction, likewise.
  set_false_path -hold -from [get_clocks link$port] -to [get_clocks core]
}
