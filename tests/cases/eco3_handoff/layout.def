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
    - spare_0_1 BUFx2_ASAP7_75t_L + PLACED ( 2916 1080 ) N ;
    - spare_0_10 SDFHx1_ASAP7_75t_R + FIXED ( 3402 1350 ) FS ;
    - spare_0_2 OA22x2_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - spare_tie_1_0 TIELOx1_ASAP7_75t_L + PLACED ( 12150 5400 ) N ;
    - spare_1_0 BUFx4f_ASAP7_75t_L
      + SOURCE DIST + PLACED ( 12420 5400 ) N ;
    - spare_1_1 OR2x2_ASAP7_75t_L + PLACED ( 12960 5400 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - a ( PIN a ) ( u_logic.gate A ) ( spare_0_2 A1 ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_logic.flop CLK ) + USE CLOCK ;
    - n1 ( u_logic.gate Y ) ( spare_0_1 A ) ( spare_0_2 B2 ) + USE SIGNAL
      + ROUTED M2 ( 1300 1215 ) ( 3000 * ) ;
    - eco_buffer ( spare_0_1 Y ) ( u_logic.flop D ) + USE SIGNAL
      + ROUTED M2 ( 3100 1215 ) ( 1800 * ) ;
    - eco_next ( spare_0_2 Y ) ( u_logic.gate B ) + USE SIGNAL
      + ROUTED M2 ( 4400 1485 ) ( 1200 * ) ;
    - y ( PIN y ) ( u_logic.flop QN ) ( spare_0_2 B1 ) + USE SIGNAL ;
    - spare_low_0 ( spare_tie_0_0 L ) ( spare_0_0 A ) ( spare_0_2 A2 )
      ( spare_0_10 D ) ( spare_0_10 SE ) ( spare_0_10 SI ) ( spare_0_10 CLK ) + USE SIGNAL
      + ROUTED M1 ( 2200 1215 ) ( 2500 * )
      NEW M1 ( 2500 1215 ) ( 4400 * ) ;
    - spare_low_1 ( spare_tie_1_0 L ) ( spare_1_0 A ) ( spare_1_1 A ) ( spare_1_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
