VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - u_logic.gate NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic.flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - spare_tie_0_0 TIELOx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - spare_0_0 INVx2_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
    - spare_0_1 NAND2x1_ASAP7_75t_L + PLACED ( 2916 1080 ) N ;
    - spare_0_10 SDFHx1_ASAP7_75t_R + FIXED ( 3402 1350 ) FS ;
    - spare_0_2 AO22x1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - spare_tie_1_0 TIELOx1_ASAP7_75t_L + PLACED ( 12150 5400 ) N ;
    - spare_1_0 BUFx4f_ASAP7_75t_L
      + SOURCE DIST + PLACED ( 12420 5400 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( u_logic.gate A ) ( u_logic.gate B ) + USE SIGNAL ;
    - n1 ( u_logic.gate Y ) ( u_logic.flop D ) + USE SIGNAL
      + ROUTED M2 ( 1300 1215 ) ( 1800 * ) ;
    - y ( PIN y ) ( u_logic.flop QN ) + USE SIGNAL ;
    - spare_low_0 ( spare_tie_0_0 L ) ( spare_0_0 A ) ( spare_0_1 A ) ( spare_0_1 B )
      ( spare_0_2 A1 ) ( spare_0_2 A2 ) ( spare_0_2 B1 ) ( spare_0_2 B2 )
      ( spare_0_10 D ) ( spare_0_10 SE ) ( spare_0_10 SI ) ( spare_0_10 CLK ) + USE SIGNAL
      + ROUTED M1 ( 2200 1215 ) ( 2500 * )
      NEW M1 ( 2500 1215 ) ( 4400 * ) ;
    - spare_low_1 ( spare_tie_1_0 L ) ( spare_1_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
