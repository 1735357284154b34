create_clock -name core -period 1250 [get_ports clk_core]
