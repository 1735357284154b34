source $::env(TGX_FLOW)/lib/geometry.tcl
source $::env(TGX_FLOW)/lib/pins.tcl
source $::env(TGX_FLOW)/lib/scan.tcl

# SCAN
# The partitions carry chains 0 to 15. The top's own flops form chain 16 on
# core, gated branches included, and chain 17 on apb.
set ::scan_chains {{16 core} {17 apb}}
set ::sync_first_stage {*stage1*}

# FLOORPLAN
set ::keepout_size {45.0 35.0}
set ::channel_height 12.0
set ::drive_pin_reach 2.0                 ;# um that a drive port's pins reach over its partition

# CLOCK TRUNK
set ::gate_row_gap 1.62                    ;# um below the partitions, past their row halo
set ::trunk_buffer BUFx12f_ASAP7_75t_L
set ::trunk_span 90.0                     ;# um, longest trunk stretch from one driver
set ::gate_buffer BUFx4_ASAP7_75t_L
set ::pad_buffer BUFx4_ASAP7_75t_L
set ::desc_tree_row 89.0                  ;# um, the row above the SRAMs for the descriptor stores' tree
set ::return_pitch 2.0                    ;# um between return registers along a row
set ::pad_nominal 15.0                    ;# ps, a pad buffer at the slow corner
