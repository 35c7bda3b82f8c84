VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vix_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 350182 132840 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 6485 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 6485 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_tile_0 vix_tile + FIXED ( 5040 83700 ) N ;
    - u_tile_1 vix_tile + FIXED ( 90000 83700 ) N ;
    - u_tile_2 vix_tile + FIXED ( 174816 83700 ) N ;
    - u_tile_3 vix_tile + FIXED ( 265276 83700 ) N ;
    - u_tile_4 vix_tile + FIXED ( 5040 3240 ) FS ;
    - u_tile_5 vix_tile + FIXED ( 90000 2970 ) FS ;
    - u_tile_6 vix_tile + FIXED ( 174816 3240 ) N ;
    - u_tile_7 vix_tile + FIXED ( 265276 3240 ) FS ;
    - u_job_control.state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
    - u_job_control.state_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 23000 60000 ) N ;
    - u_search_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 62160 ) N ;
    - u_search_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 23000 62160 ) N ;
    - u_register_block.data_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 64320 ) N ;
    - u_register_reset_sync.stage_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 23000 64320 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 64320 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 26000 60000 ) N ;
END COMPONENTS
PINS 34 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 172368 132590 ) N ;
    - load_a_valid[0] + NET load_a_valid[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 15056 132590 ) N ;
    - load_a_valid[1] + NET load_a_valid[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 100016 132590 ) N ;
    - load_a_valid[2] + NET load_a_valid[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 184832 132590 ) N ;
    - load_a_valid[3] + NET load_a_valid[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 275292 132590 ) N ;
    - load_a_valid[4] + NET load_a_valid[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 15056 250 ) N ;
    - load_a_valid[5] + NET load_a_valid[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 100016 250 ) N ;
    - load_a_valid[6] + NET load_a_valid[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 184832 250 ) N ;
    - load_a_valid[7] + NET load_a_valid[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 275292 250 ) N ;
    - store_ready[0] + NET store_ready[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 45056 132590 ) N ;
    - store_ready[1] + NET store_ready[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 130016 132590 ) N ;
    - store_ready[2] + NET store_ready[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 214832 132590 ) N ;
    - store_ready[3] + NET store_ready[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 305292 132590 ) N ;
    - store_ready[4] + NET store_ready[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 45056 250 ) N ;
    - store_ready[5] + NET store_ready[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 130016 250 ) N ;
    - store_ready[6] + NET store_ready[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 214832 250 ) N ;
    - store_ready[7] + NET store_ready[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 305292 250 ) N ;
    - load_a_data[128] + NET load_a_data[128] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 110016 250 ) N ;
    - store_data[300] + NET store_data[300] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -250 ) ( 16 250 ) + FIXED ( 200016 132590 ) N ;
    - store_valid[2] + NET store_valid[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M8 ( -20 -250 ) ( 20 250 ) + FIXED ( 224832 132590 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 60000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 60480 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 60960 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 61440 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 61920 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 62400 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 62880 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 64800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 65280 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 65760 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 66240 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 66720 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 67200 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + FIXED ( 250 67680 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 7740 84000 ) ( 7740 130554 )
      NEW M7 544 + SHAPE STRIPE ( 18540 666 ) ( 18540 130554 )
      NEW M7 544 + SHAPE STRIPE ( 29340 666 ) ( 29340 130554 )
      NEW M7 544 + SHAPE STRIPE ( 30000 666 ) ( 30000 130554 )
      NEW M7 544 + SHAPE STRIPE ( 40140 666 ) ( 40140 130554 )
      NEW M7 544 + SHAPE STRIPE ( 50940 666 ) ( 50940 130554 )
      NEW M7 544 + SHAPE STRIPE ( 61740 666 ) ( 61740 130554 )
      NEW M7 544 + SHAPE STRIPE ( 72540 666 ) ( 72540 130554 )
      NEW M7 544 + SHAPE STRIPE ( 83340 666 ) ( 83340 130554 )
      NEW M7 544 + SHAPE STRIPE ( 92700 666 ) ( 92700 130554 )
      NEW M7 544 + SHAPE STRIPE ( 103500 666 ) ( 103500 130554 )
      NEW M7 544 + SHAPE STRIPE ( 114300 666 ) ( 114300 130554 )
      NEW M7 544 + SHAPE STRIPE ( 125100 666 ) ( 125100 130554 )
      NEW M7 544 + SHAPE STRIPE ( 135900 666 ) ( 135900 130554 )
      NEW M7 544 + SHAPE STRIPE ( 146700 666 ) ( 146700 130554 )
      NEW M7 544 + SHAPE STRIPE ( 157500 666 ) ( 157500 130554 )
      NEW M7 544 + SHAPE STRIPE ( 168300 666 ) ( 168300 130554 )
      NEW M7 544 + SHAPE STRIPE ( 177516 666 ) ( 177516 130554 )
      NEW M7 544 + SHAPE STRIPE ( 188316 666 ) ( 188316 130554 )
      NEW M7 544 + SHAPE STRIPE ( 199116 666 ) ( 199116 130554 )
      NEW M7 544 + SHAPE STRIPE ( 209916 666 ) ( 209916 130554 )
      NEW M7 544 + SHAPE STRIPE ( 220716 666 ) ( 220716 130554 )
      NEW M7 544 + SHAPE STRIPE ( 231516 666 ) ( 231516 130554 )
      NEW M7 544 + SHAPE STRIPE ( 242316 666 ) ( 242316 130554 )
      NEW M7 544 + SHAPE STRIPE ( 253116 666 ) ( 253116 130554 )
      NEW M7 544 + SHAPE STRIPE ( 267976 666 ) ( 267976 130554 )
      NEW M7 544 + SHAPE STRIPE ( 278776 666 ) ( 278776 130554 )
      NEW M7 544 + SHAPE STRIPE ( 289576 666 ) ( 289576 130554 )
      NEW M7 544 + SHAPE STRIPE ( 300376 666 ) ( 300376 130554 )
      NEW M7 544 + SHAPE STRIPE ( 311176 666 ) ( 311176 130554 )
      NEW M7 544 + SHAPE STRIPE ( 321976 666 ) ( 321976 130554 )
      NEW M7 544 + SHAPE STRIPE ( 332776 666 ) ( 332776 130554 )
      NEW M7 544 + SHAPE STRIPE ( 343576 666 ) ( 343576 130554 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 23940 2286 ) ( 23940 132174 )
      NEW M7 544 + SHAPE STRIPE ( 34740 2286 ) ( 34740 132174 )
      NEW M7 544 + SHAPE STRIPE ( 45540 2286 ) ( 45540 132174 )
      NEW M7 544 + SHAPE STRIPE ( 56340 2286 ) ( 56340 132174 )
      NEW M7 544 + SHAPE STRIPE ( 67140 2286 ) ( 67140 132174 )
      NEW M7 544 + SHAPE STRIPE ( 77940 2286 ) ( 77940 132174 )
      NEW M7 544 + SHAPE STRIPE ( 88740 2286 ) ( 88740 132174 )
      NEW M7 544 + SHAPE STRIPE ( 98100 2286 ) ( 98100 132174 )
      NEW M7 544 + SHAPE STRIPE ( 108900 2286 ) ( 108900 132174 )
      NEW M7 544 + SHAPE STRIPE ( 119700 2286 ) ( 119700 132174 )
      NEW M7 544 + SHAPE STRIPE ( 130500 2286 ) ( 130500 132174 )
      NEW M7 544 + SHAPE STRIPE ( 141300 2286 ) ( 141300 132174 )
      NEW M7 544 + SHAPE STRIPE ( 152100 2286 ) ( 152100 132174 )
      NEW M7 544 + SHAPE STRIPE ( 162900 2286 ) ( 162900 132174 )
      NEW M7 544 + SHAPE STRIPE ( 173700 2286 ) ( 173700 132174 )
      NEW M7 544 + SHAPE STRIPE ( 182916 2286 ) ( 182916 132174 )
      NEW M7 544 + SHAPE STRIPE ( 193716 2286 ) ( 193716 132174 )
      NEW M7 544 + SHAPE STRIPE ( 204516 2286 ) ( 204516 132174 )
      NEW M7 544 + SHAPE STRIPE ( 215316 2286 ) ( 215316 132174 )
      NEW M7 544 + SHAPE STRIPE ( 226116 2286 ) ( 226116 132174 )
      NEW M7 544 + SHAPE STRIPE ( 236916 2286 ) ( 236916 132174 )
      NEW M7 544 + SHAPE STRIPE ( 247716 2286 ) ( 247716 132174 )
      NEW M7 544 + SHAPE STRIPE ( 258516 2286 ) ( 258516 132174 )
      NEW M7 544 + SHAPE STRIPE ( 273376 2286 ) ( 273376 132174 )
      NEW M7 544 + SHAPE STRIPE ( 284176 2286 ) ( 284176 132174 )
      NEW M7 544 + SHAPE STRIPE ( 294976 2286 ) ( 294976 132174 )
      NEW M7 544 + SHAPE STRIPE ( 305776 2286 ) ( 305776 132174 )
      NEW M7 544 + SHAPE STRIPE ( 316576 2286 ) ( 316576 132174 )
      NEW M7 544 + SHAPE STRIPE ( 327376 2286 ) ( 327376 132174 )
      NEW M7 544 + SHAPE STRIPE ( 338176 2286 ) ( 338176 132174 )
      NEW M7 544 + SHAPE STRIPE ( 348976 2286 ) ( 348976 132174 ) ;
END SPECIALNETS
NETS 24 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tile_0 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_0 ( u_tile_0 scan_out[0] ) ( u_tile_4 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_tile_4 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tile_1 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_1 ( u_tile_1 scan_out[0] ) ( u_tile_5 scan_in[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_tile_5 scan_out[0] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_tile_2 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_2 ( u_tile_2 scan_out[0] ) ( u_tile_6 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_tile_6 scan_out[0] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_tile_3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_tile_3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_job_control.state_q\[0\] SI ) + USE SIGNAL ;
    - chain_4_1 ( u_job_control.state_q\[0\] QN ) ( u_job_control.state_q\[1\] SI ) + USE SIGNAL ;
    - chain_4_2 ( u_job_control.state_q\[1\] QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_out_buffer_4 Y ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_search_q\[0\] SI ) + USE SIGNAL ;
    - chain_5_1 ( u_search_q\[0\] QN ) + USE SIGNAL ;
    - search_data ( u_search_q\[1\] D ) ( u_search_q\[1\] SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_search_q\[1\] QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_register_block.data_q\[0\] SI ) + USE SIGNAL ;
    - chain_6_1 ( u_register_block.data_q\[0\] QN ) ( u_register_reset_sync.stage_q\[0\] SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_register_reset_sync.stage_q\[0\] QN ) + USE SIGNAL ;
    - load_a_valid[0] ( PIN load_a_valid[0] ) ( u_tile_0 load_a_valid ) + USE SIGNAL
      + ROUTED M7 ( 15056 132840 ) ( * 100000 )
      NEW M7 ( 15056 100000 ) VIA78
      NEW M8 ( 15056 100000 ) ( 20000 * ) ;
    - store_ready[1] ( PIN store_ready[1] ) ( u_tile_1 store_ready ) + USE SIGNAL
      + ROUTED M7 ( 130016 132840 ) ( * 83700 )
      NEW M6 ( 130016 83700 ) VIA67 ;
END NETS
END DESIGN
