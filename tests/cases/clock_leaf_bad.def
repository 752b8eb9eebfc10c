VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 660 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - u_obuf.count_q[0] SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_obuf.count_q[1] SDFHx1_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
    - u_obuf.count_q[2] SDFHx1_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
    - u_obuf.count_q[3] SDFHx1_ASAP7_75t_L + PLACED ( 18360 2160 ) N ;
    - u_obuf.count_q[4] SDFHx1_ASAP7_75t_L + PLACED ( 23760 2160 ) N ;
    - u_obuf.count_q[5] SDFHx1_ASAP7_75t_L + PLACED ( 29160 2160 ) N ;
    - u_obuf.count_q[6] SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - u_obuf.count_q[7] SDFHx1_ASAP7_75t_L + PLACED ( 7560 2430 ) FS ;
    - u_obuf.count_q[8] SDFHx1_ASAP7_75t_L + PLACED ( 12960 2430 ) FS ;
    - u_obuf.count_q[9] SDFHx1_ASAP7_75t_L + PLACED ( 18360 2430 ) FS ;
    - u_obuf.count_q[10] SDFHx1_ASAP7_75t_L + PLACED ( 23760 2430 ) FS ;
    - u_obuf.count_q[11] SDFHx1_ASAP7_75t_L + PLACED ( 29160 2430 ) FS ;
    - u_obuf.count_q[12] SDFHx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - u_obuf.count_q[13] SDFHx1_ASAP7_75t_L + PLACED ( 7560 2700 ) N ;
    - u_obuf.count_q[14] SDFHx1_ASAP7_75t_L + PLACED ( 12960 2700 ) N ;
    - u_obuf.count_q[15] SDFHx1_ASAP7_75t_L + PLACED ( 18360 2700 ) N ;
    - u_obuf.count_q[16] SDFHx1_ASAP7_75t_L + PLACED ( 23760 2700 ) N ;
    - u_obuf.count_q[17] SDFHx1_ASAP7_75t_L + PLACED ( 29160 2700 ) N ;
    - u_obuf.count_q[18] SDFHx1_ASAP7_75t_L + PLACED ( 2160 2970 ) FS ;
    - u_obuf.count_q[19] SDFHx1_ASAP7_75t_L + PLACED ( 7560 2970 ) FS ;
    - u_obuf.count_q[20] SDFHx1_ASAP7_75t_L + PLACED ( 12960 2970 ) FS ;
    - u_obuf.count_q[21] SDFHx1_ASAP7_75t_L + PLACED ( 18360 2970 ) FS ;
    - u_obuf.count_q[22] SDFHx1_ASAP7_75t_L + PLACED ( 23760 2970 ) FS ;
    - u_obuf.count_q[23] SDFHx1_ASAP7_75t_L + PLACED ( 29160 2970 ) FS ;
    - u_obuf.count_q[24] SDFHx1_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - u_obuf.count_q[25] SDFHx1_ASAP7_75t_L + PLACED ( 7560 3240 ) N ;
    - u_obuf.count_q[26] SDFHx1_ASAP7_75t_L + PLACED ( 12960 3240 ) N ;
    - u_obuf.count_q[27] SDFHx1_ASAP7_75t_L + PLACED ( 18360 3240 ) N ;
    - u_obuf.count_q[28] SDFHx1_ASAP7_75t_L + PLACED ( 23760 3240 ) N ;
    - u_obuf.count_q[29] SDFHx1_ASAP7_75t_L + PLACED ( 29160 3240 ) N ;
    - u_obuf.count_q[30] SDFHx1_ASAP7_75t_L + PLACED ( 2160 3510 ) FS ;
    - u_obuf.count_q[31] SDFHx1_ASAP7_75t_L + PLACED ( 7560 3510 ) FS ;
    - u_obuf.count_q[32] SDFHx1_ASAP7_75t_L + PLACED ( 12960 3510 ) FS ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 34560 2160 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 34560 2430 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 0 ) ( 12 300 ) + FIXED ( 20000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) ( clkbuf_1 A ) ;
    - clk_leaf_0 ( clkbuf_0 Y )
      ( u_obuf.count_q[0] CLK )
      ( u_obuf.count_q[1] CLK )
      ( u_obuf.count_q[2] CLK )
      ( u_obuf.count_q[3] CLK )
      ( u_obuf.count_q[4] CLK )
      ( u_obuf.count_q[5] CLK )
      ( u_obuf.count_q[6] CLK )
      ( u_obuf.count_q[7] CLK )
      ( u_obuf.count_q[8] CLK )
      ( u_obuf.count_q[9] CLK )
      ( u_obuf.count_q[10] CLK )
      ( u_obuf.count_q[11] CLK )
      ( u_obuf.count_q[12] CLK )
      ( u_obuf.count_q[13] CLK )
      ( u_obuf.count_q[14] CLK )
      ( u_obuf.count_q[15] CLK )
      ( u_obuf.count_q[16] CLK )
      ( u_obuf.count_q[17] CLK )
      ( u_obuf.count_q[18] CLK )
      ( u_obuf.count_q[19] CLK )
      ( u_obuf.count_q[20] CLK )
      ( u_obuf.count_q[21] CLK )
      ( u_obuf.count_q[22] CLK )
      ( u_obuf.count_q[23] CLK )
      ( u_obuf.count_q[24] CLK )
      ( u_obuf.count_q[25] CLK )
      ( u_obuf.count_q[26] CLK )
      ( u_obuf.count_q[27] CLK )
      ( u_obuf.count_q[28] CLK )
      ( u_obuf.count_q[29] CLK )
      ( u_obuf.count_q[30] CLK )
      ( u_obuf.count_q[31] CLK ) ;
    - clk_leaf_1 ( clkbuf_1 Y ) ( u_obuf.count_q[32] CLK ) ;
END NETS
END DESIGN
