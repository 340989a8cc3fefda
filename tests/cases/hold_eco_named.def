VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_eco_named ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 19 ;
    - u_lane0 dpd_lane + FIXED ( 0 0 ) N ;
    - u_logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 300000 0 ) N ;
    - u_regs.count_q_reg_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 302000 0 ) N ;
    - u_regs.count_q_reg_1 DFFHQNx3_ASAP7_75t_R + PLACED ( 304000 0 ) N ;
    - u_regs.count_q_reg_2 DFFHQNx3_ASAP7_75t_R + PLACED ( 306000 0 ) N ;
    - u_regs.count_q_reg_3 DFFHQNx3_ASAP7_75t_R + PLACED ( 308000 0 ) N ;
    - u_regs.count_q_reg_4 DFFHQNx3_ASAP7_75t_R + PLACED ( 310000 0 ) N ;
    - u_regs.count_q_reg_5 DFFHQNx3_ASAP7_75t_R + PLACED ( 312000 0 ) N ;
    - u_regs.count_q_reg_6 DFFHQNx3_ASAP7_75t_R + PLACED ( 314000 0 ) N ;
    - u_regs.count_q_reg_7 DFFHQNx3_ASAP7_75t_R + PLACED ( 316000 0 ) N ;
    - u_regs.count_q_reg_8 DFFHQNx3_ASAP7_75t_R + PLACED ( 318000 0 ) N ;
    - u_regs.count_q_reg_9 DFFHQNx3_ASAP7_75t_R + PLACED ( 320000 0 ) N ;
    - u_regs.count_q_reg_10 DFFHQNx3_ASAP7_75t_R + PLACED ( 322000 0 ) N ;
    - u_regs.count_q_reg_11 DFFHQNx3_ASAP7_75t_R + PLACED ( 324000 0 ) N ;
    - eco1_hold_0 NAND2x1_ASAP7_75t_R + PLACED ( 326000 0 ) N ;
    - eco1_hold_1 OR2x2_ASAP7_75t_R + PLACED ( 328000 0 ) N ;
    - hold_shift_0 BUFx2_ASAP7_75t_L + PLACED ( 330000 0 ) N ;
    - eco1_hold_port_0 BUFx2_ASAP7_75t_R + PLACED ( 331000 0 ) N ;
    - eco1_hold_macro_0 HB1xp67_ASAP7_75t_L + PLACED ( 332000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - logic_out ( u_logic_0 Y ) ( eco1_hold_macro_0 A ) + USE SIGNAL ;
    - lane_fetch ( eco1_hold_macro_0 Y ) ( u_lane0 fch_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
