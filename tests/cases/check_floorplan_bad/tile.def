VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vix_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 77760 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) FS ;
    - u_reset_sync.stage_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - data_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - data_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 1350 ) FS ;
    - far_buffer BUFx2_ASAP7_75t_R + PLACED ( 70000 1620 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - load_b_valid + NET load_b_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + FIXED ( 2009 150 ) N ;
    - load_a_valid + NET load_a_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + FIXED ( 5009 150 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -9 ) ( 150 9 )
        + FIXED ( 150 2000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + FIXED ( 8009 150 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 9012 150 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + FIXED ( 10009 150 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 11012 150 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_reset_sync.stage_q\[0\] CLK ) ( data_q\[0\] CLK ) ( data_q\[1\] CLK ) ( plain_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( data_q\[0\] SI ) + USE SIGNAL ;
    - chain_0_1 ( data_q\[0\] QN ) ( u_reset_sync.stage_q\[0\] SI ) + USE SIGNAL ;
    - chain_0_2 ( u_reset_sync.stage_q\[0\] QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( data_q\[1\] QN ) + USE SIGNAL ;
END NETS
END DESIGN
