source $::env(TGX_BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set centre [expr {$width / 2}]
set clear 0.6

# SOUTH EDGE
# The top's boundary registers sit in the clock channel under this edge. The
# register, control, descriptor and log buses go west of the clock pin, the
# tag and context buses east of it.
set west_group [ports_in_order {scan_* test_mode core_rst_n time_now* ctl_* reg_* desc_* log_*}]
set east_group [ports_in_order {tag_* ctx_*}]
place_pin_row $west_group south M5 $clear [expr {$centre - $clear}]
place_pin_row clk_core south M5 [expr {$centre - 0.03}] [expr {$centre + 0.03}]
place_pin_row $east_group south M5 [expr {$centre + $clear}] [expr {$width - $clear}]

# NORTH EDGE
# Streams face the port's link controller, with the link clock at the centre.
place_pin_row [ports_in_order {link_rst_n tx_*}] north M5 $clear [expr {$centre - $clear}]
place_pin_row clk_link north M5 [expr {$centre - 0.03}] [expr {$centre + 0.03}]
place_pin_row [ports_in_order {rx_*}] north M5 [expr {$centre + $clear}] [expr {$width - $clear}]

check_all_pins_placed
