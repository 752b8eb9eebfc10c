VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_ibuf.full_q SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_ibuf.g1 NAND2xp5_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - u_ibuf.g2 INVx1_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
    - u_ibuf.g3 AND2x2_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - u_ibuf.g4 NOR2xp33_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - u_ibuf.g5 BUFx2_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - u_ibuf.g6 INVx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - u_ibuf.g7 AND2x2_ASAP7_75t_SL + PLACED ( 2160 2700 ) N ;
    - u_ibuf.g8 INVx1_ASAP7_75t_SL + PLACED ( 3780 2700 ) N ;
    - u_ibuf.g9 NAND2xp5_ASAP7_75t_SL + PLACED ( 4860 2700 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2970 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 0 ) ( 12 300 ) + FIXED ( 10000 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_ibuf.full_q CLK ) ;
END NETS
END DESIGN
