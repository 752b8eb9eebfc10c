VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 251000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 50000 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20000 100000 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 147570 FS DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_ibuf.u_bank0.u_mem fakeram_256x64 + FIXED ( 2160 105000 ) N ;
    - u_ibuf.u_bank1.u_mem fakeram_256x64 + FIXED ( 40000 105000 ) N ;
    - u_obuf.u_bank0.u_mem fakeram_256x64 + FIXED ( 2160 60000 ) FN ;
    - u_obuf.u_bank1.u_mem fakeram_256x64 + FIXED ( 40000 2160 ) N ;
    - u_rescale.u_rfb.u_mem fakeregfile_64x64 + FIXED ( 89480 119000 ) N ;
    - u_rescale.u_qfb.u_mem fakeregfile_64x64 + FIXED ( 60000 20000 ) FN ;
    - u_array.u_bc1.y_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 20000 80000 ) N ;
    - u_array.u_bc1.y_q[1]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 25000 80000 ) N ;
    - u_ring.u_req_sync.stage_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 140000 ) N ;
    - in_data[62] + NET in_data[62] + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 130000 ) N ;
    - in_data[63] + NET in_data[63] + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 120000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 70000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M8 ( -12 -150 ) ( 12 150 ) + FIXED ( 50000 150 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
        + LAYER M6 ( -150 -150 ) ( 150 150 ) + FIXED ( 50000 75000 ) N ;
END PINS
END DESIGN
