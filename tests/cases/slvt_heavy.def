VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 9 ;
- u_tap TAPCELL_ASAP7_75t_R ;
- u_fill FILLER_ASAP7_75t_L ;
- u_count_reg DFFHQNx1_ASAP7_75t_L ;
- u_enable_buf BUFx2_ASAP7_75t_L ;
- u_clear_inv INVx2_ASAP7_75t_R ;
- u_sum_and AND2x2_ASAP7_75t_SL ;
- u_carry_nand NAND2x1_ASAP7_75t_SL ;
- u_next_nor NOR2x1_ASAP7_75t_SL ;
- u_load_inv INVx2_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
