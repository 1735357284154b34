# CLOCKS
create_clock -name core -period 10000 [get_ports clk_core]
create_clock -name apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 40 [get_clocks core]
set_clock_uncertainty -hold 10 [get_clocks core]
set_clock_uncertainty -setup 300 [get_clocks apb]
set_clock_uncertainty -hold 10 [get_clocks apb]
foreach clock_port [get_ports p*_link_clk] {
  regexp {^p([0-9]+)_} [get_name $clock_port] -> port
  create_clock -name link$port -period 10000 $clock_port
  set_clock_uncertainty -setup 120 [get_clocks link$port]
  set_clock_uncertainty -hold 10 [get_clocks link$port]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM model has a typical view only, so its delays carry 10% each way
# at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
# As above, the late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
# Scan mode holds every synchronized reset inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift opens every scan mux and holds every regional gate open.
set_case_analysis 1 [get_ports scan_en]

# PARTITION CONSTANTS
# The top two bits of every transmit beat are 0 (header reserved bits and the
# payload's counter field), so the partition ties them and its timing view
# has no arc to them. The drive ports carry the constant.
set_case_analysis 0 [get_pins {u_port*/tx_data[62] u_port*/tx_data[63]}]

# BOUNDARY CONDITIONS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SLEW LIMIT
# The library's limit, set on the whole design because the partitions'
# timing views carry none on their pins. Without it repair left the time
# count's broadcast to the eight partitions at 0.8 ns of slew on placement's
# estimate (1.4 ns routed).
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set apb_edge [at_mean_arrival apb]

# DRIVE PORTS
foreach clock_port [get_ports p*_link_clk] {
  regexp {^p([0-9]+)_} [get_name $clock_port] -> port
  set link_edge [at_mean_arrival link$port]
  set inputs [get_ports "p${port}_tx_ready p${port}_rx_valid p${port}_rx_data* p${port}_rx_sof p${port}_rx_eof"]
  set outputs [get_ports "p${port}_tx_valid p${port}_tx_data* p${port}_tx_sof p${port}_tx_eof p${port}_rx_ready"]
  set_input_delay {*}$link_edge -max 1600 $inputs
  set_input_delay {*}$link_edge -min 0 $inputs
  set_output_delay {*}$link_edge -max 1600 $outputs
  set_output_delay {*}$link_edge -min 0 $outputs
}

# REGISTER PORT
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN CHAINS
# Chain 2N shifts on core and 2N+1 on link N, chain 16 on core and chain 17
# on apb.
foreach clock_port [get_ports p*_link_clk] {
  regexp {^p([0-9]+)_} [get_name $clock_port] -> port
  set core_chain [expr {2 * $port}]
  set link_chain [expr {2 * $port + 1}]
  set link_edge [at_mean_arrival link$port]
  set_input_delay {*}$core_edge -max 2000 [get_ports "scan_in\[$core_chain\]"]
  set_input_delay {*}$core_edge -min 0 [get_ports "scan_in\[$core_chain\]"]
  set_output_delay {*}$core_edge -max 2000 [get_ports "scan_out\[$core_chain\]"]
  set_output_delay {*}$core_edge -min 0 [get_ports "scan_out\[$core_chain\]"]
  set_input_delay {*}$link_edge -max 2000 [get_ports "scan_in\[$link_chain\]"]
  set_input_delay {*}$link_edge -min 0 [get_ports "scan_in\[$link_chain\]"]
  set_output_delay {*}$link_edge -max 2000 [get_ports "scan_out\[$link_chain\]"]
  set_output_delay {*}$link_edge -min 0 [get_ports "scan_out\[$link_chain\]"]
}
set_input_delay {*}$core_edge -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[16]}]
set_input_delay {*}$apb_edge -max 2000 [get_ports {scan_in[17]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb_edge -max 2000 [get_ports {scan_out[17]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[17]}]

# ASYNCHRONOUS INPUTS
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$apb_edge 0 [get_ports rst_apb_n]
foreach clock_port [get_ports p*_link_clk] {
  regexp {^p([0-9]+)_} [get_name $clock_port] -> port
  set_input_delay {*}[at_mean_arrival link$port] 0 [get_ports p${port}_link_rst_n]
}
# The raw resets enter only two-flop synchronizers, in the gate control, the
# APB bridge and each partition's link side. One core cycle bounds the wire.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n p*_link_rst_n}]
# Only the synchronizers' release timing matters, and it has no hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n p*_link_rst_n}]

# CLOCK CROSSINGS
# The APB bridge's request and acknowledge cross through synchronizers with
# the data held, and irq leaves through one. One core cycle bounds the skew.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb] -to [get_clocks core]
# Same bound for the acknowledge, busy level, read data and irq.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core] -to [get_clocks apb]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb] -to [get_clocks core]
# As above, in the other direction.
set_false_path -hold -from [get_clocks core] -to [get_clocks apb]
# Each partition's link idle flag is a link-domain register that the gate
# control synchronizes into core. The bound names the partition pin, so that
# it holds before the partition has a timing view.
set_max_delay 1250 -ignore_clock_latency -through [get_pins u_port*/ctl_link_idle]
# No hold relation across the asynchronous boundary.
set_false_path -hold -through [get_pins u_port*/ctl_link_idle]
# Each port's link reset needed flag is a core register of the gate control
# that the partition synchronizes into its link side. Same bound as above.
set_max_delay 1250 -ignore_clock_latency -through [get_pins u_port*/ctl_link_reset_needed]
# No hold relation across the asynchronous boundary.
set_false_path -hold -through [get_pins u_port*/ctl_link_reset_needed]
