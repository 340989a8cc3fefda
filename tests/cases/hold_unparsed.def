VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    u_logic_1 NOR2x1_ASAP7_75t_L PLACED ;
END COMPONENTS
END DESIGN
