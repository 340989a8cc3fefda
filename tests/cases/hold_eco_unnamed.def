VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_eco_unnamed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_logic_1 NOR2x1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - eco1_hold7 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
