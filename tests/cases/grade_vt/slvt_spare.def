VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_logic NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_fast INVx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - spare_0_1 BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
