VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_logic.gate NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic.flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - spare_tie_0_0 TIELOx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - spare_0_0 INVx2_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
    - spare_0_1 NAND2x1_ASAP7_75t_L + PLACED ( 2916 1080 ) N ;
    - spare_0_2 XOR2x1_ASAP7_75t_L + UNPLACED ;
    - spare_a_3 NOR2x1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - spare_tie_1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 12150 5400 ) N ;
    - spare_1_0 fakeram_256x64 + FIXED ( 13000 6000 ) N ;
    - spare_1_1 NAND2x1_ASAP7_75t_L + PLACED ( 12420 5400 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - a ( PIN a ) ( u_logic.gate A ) ( spare_0_0 A ) + USE SIGNAL ;
    - n1 ( u_logic.gate Y ) ( u_logic.flop D ) + USE SIGNAL ;
    - n2 ( spare_0_1 Y ) ( u_logic.gate B ) + USE SIGNAL ;
    - y ( PIN y ) ( u_logic.flop QN ) + USE SIGNAL ;
    - spare_low_0 ( spare_tie_0_0 L ) ( spare_0_1 A ) ( spare_0_1 B ) ( spare_a_3 A )
      ( spare_a_3 B ) + USE SIGNAL ;
    - spare_low_1 ( spare_tie_1_0 H ) ( spare_1_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
