VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_macro_unloaded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 4 ;
    - u_lane0 dpd_lane + FIXED ( 0 0 ) N ;
    - u_logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 300000 0 ) N ;
    - u_logic_1 NOR2x1_ASAP7_75t_L + PLACED ( 301000 0 ) N ;
    - hold_macro_0 HB1xp67_ASAP7_75t_L + PLACED ( 302000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - macro_in ( u_logic_1 Y ) ( hold_macro_0 A ) + USE SIGNAL ;
    - macro_out ( hold_macro_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
