# The core clock at 1.0 ns instead of 1.25 ns. No routed level of this block
# has 250 ps of setup slack to spare.
create_clock -name core -period 1000 [get_ports clk_core]
