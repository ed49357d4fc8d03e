VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uoc2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 12800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - spare_0_0 NAND2x1_ASAP7_75t_L + FIXED ( 12960 2430 ) FS ;
    - buffer_a BUFx2_ASAP7_75t_L + PLACED ( 21600 2430 ) FS ;
    - logic_a NAND2x1_ASAP7_75t_SL + PLACED ( 15120 2430 ) FS ;
    - logic_b NOR2x1_ASAP7_75t_SL + PLACED ( 16200 2430 ) FS ;
    - logic_c INVxp33_ASAP7_75t_SL + PLACED ( 17280 2430 ) FS ;
END COMPONENTS
PINS 4 ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 24 6000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 4000 24 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 6000 24 ) N ;
    - ren_ready + NET ren_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -24 -24 ) ( 24 24 )
        + PLACED ( 12000 12776 ) N ;
END PINS
NETS 4 ;
    - dec_valid ( PIN dec_valid ) ( buffer_a A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - ren_ready ( PIN ren_ready ) ( flop_b D ) + USE SIGNAL ;
END NETS
END DESIGN
