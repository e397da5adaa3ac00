VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_logic.gate NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic.flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - a ( PIN a ) ( u_logic.gate A ) ( u_logic.gate B ) + USE SIGNAL ;
    - n1 ( u_logic.gate Y ) ( u_logic.flop D ) + USE SIGNAL
      + ROUTED M2 ( 1300 1215 ) ( 1800 * ) ;
    - y ( PIN y ) ( u_logic.flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
