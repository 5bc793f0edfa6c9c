VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rx_deaggregator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 309520 209520 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 5560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 4590 FS DO 5560 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_reorder_buffer.g_slice\[0\].g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 40000 4320 ) E ;
    - u_frame_input.beat_valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 20000 4320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 4320 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - frame_valid + NET frame_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 309400 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 20000 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 21000 120 ) N ;
END PINS
NETS 3 ;
    - frame_valid ( PIN frame_valid ) ( u_frame_input.beat_valid_reg D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_frame_input.beat_valid_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
