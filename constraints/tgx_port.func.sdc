# CLOCKS
create_clock -name core -period 1250 [get_ports clk_core]
create_clock -name link -period 4000 [get_ports clk_link]
set_clock_uncertainty -setup 40 [get_clocks core]
set_clock_uncertainty -hold 10 [get_clocks core]
set_clock_uncertainty -setup 120 [get_clocks link]
set_clock_uncertainty -hold 10 [get_clocks link]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY CONDITIONS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set link_edge [at_mean_arrival link]

# CORE INTERFACE
# Every boundary port is a flop pin, so 850 ps of the cycle is left to the
# top for its register, repeaters and the wire across the clock channel.
set core_inputs [get_ports {core_rst_n ctl_run ctl_start ctl_link_reset_needed time_now* desc_ack desc_data* tag_grant tag_grant_tag* tag_cancel tag_free_ack ctx_ack ctx_owned ctx_data* log_ack reg_req reg_write reg_addr* reg_wdata*}]
set core_outputs [get_ports {desc_req desc_index* tag_req tag_ctx* tag_free tag_free_tag* ctx_req ctx_tag* log_req log_record* reg_ack reg_rdata* ctl_quiescent ctl_done ctl_tags_held* ctl_error ctl_mismatch}]
set_input_delay {*}$core_edge -max 850 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 850 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# LINK INTERFACE
set link_inputs [get_ports {tx_ready rx_valid rx_data* rx_sof rx_eof}]
set link_outputs [get_ports {tx_valid tx_data* tx_sof tx_eof rx_ready ctl_link_idle}]
set_input_delay {*}$link_edge -max 2000 $link_inputs
set_input_delay {*}$link_edge -min 0 $link_inputs
set_output_delay {*}$link_edge -max 2000 $link_outputs
set_output_delay {*}$link_edge -min 0 $link_outputs

# SCAN CHAINS
# Chain 0 shifts on core and chain 1 on link.
set_input_delay {*}$core_edge -max 850 [get_ports {scan_in[0]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_edge -max 850 [get_ports {scan_out[0]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$link_edge -max 2000 [get_ports {scan_in[1]}]
set_input_delay {*}$link_edge -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$link_edge -max 2000 [get_ports {scan_out[1]}]
set_output_delay {*}$link_edge -min 0 [get_ports {scan_out[1]}]

# ASYNCHRONOUS INPUTS
set_input_delay {*}$link_edge 0 [get_ports link_rst_n]
# The raw link reset enters only two-flop synchronizers, one on each side.
set_max_delay 1250 -ignore_clock_latency -from [get_ports link_rst_n]
# Only the synchronizer's release timing matters, and it has no hold relation.
set_false_path -hold -from [get_ports link_rst_n]

# CLOCK CROSSINGS
# Gray pointers, the core reset request and the drained flag cross through
# two-flop synchronizers, and a FIFO word is read only after its pointer has
# crossed. One core cycle bounds the skew between bits.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core] -to [get_clocks link]
# Same bound for the pointers and words that cross from link to core.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks link] -to [get_clocks core]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core] -to [get_clocks link]
# As above, in the other direction.
set_false_path -hold -from [get_clocks link] -to [get_clocks core]
