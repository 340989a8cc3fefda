VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_top_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 7 ;
    - u_lane0 dpd_lane + FIXED ( 0 0 ) N ;
    - u_store.u_bank0.u_macro fakeram_256x128 + FIXED ( 200000 0 ) N ;
    - u_logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 300000 0 ) N ;
    - u_logic_1 NOR2x1_ASAP7_75t_L + PLACED ( 301000 0 ) N ;
    - hold_scan_data_0 HB4xp67_ASAP7_75t_L + PLACED ( 302000 0 ) N ;
    - hold_shift_0 BUFx2_ASAP7_75t_L + PLACED ( 303000 0 ) N ;
    - hold_macro_0 HB1xp67_ASAP7_75t_L + PLACED ( 304000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - logic_out ( u_logic_0 Y ) ( hold_macro_0 A ) + USE SIGNAL ;
    - bank_address ( hold_macro_0 Y ) ( u_store.u_bank0.u_macro addr_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
