# Port 3's regional gate takes 150 ps in place of its cell delay, so its
# output and its whole leaf group arrive well after the other nine.
set gate [get_full_name [get_cells -filter "ref_name =~ ICG*" u_gate_port3*]]
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 150
