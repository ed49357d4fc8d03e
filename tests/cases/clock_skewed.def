VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2052 3240 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2052 3510 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2052 3780 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2052 4050 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2052 4320 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2052 4590 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2052 4860 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2052 5130 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2052 5400 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2052 5670 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2052 5940 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2052 6210 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2052 6480 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2052 6750 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2052 7020 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2052 7290 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2052 7560 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2052 7830 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2052 8100 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2052 8370 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2052 8640 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2052 8910 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2052 9180 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2052 9450 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2052 9720 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2052 9990 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2052 10260 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2052 10530 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2052 10800 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2052 11070 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2052 11340 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2052 11610 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2052 11880 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2052 12150 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2052 12420 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2052 12690 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2052 12960 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2052 13230 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2052 13500 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2052 13770 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2052 14040 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2052 14310 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2052 14580 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2052 14850 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2052 15120 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2052 15390 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2052 15660 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2052 15930 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2052 16200 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2052 16470 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2052 16740 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2052 17010 FS DO 295 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2052 17280 N DO 295 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2052 17550 FS DO 295 BY 1 STEP 54 0 ;
TRACKS X 116 DO 249 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 249 STEP 80 LAYER Pad ;
TRACKS X 116 DO 249 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M9 ;
TRACKS X 116 DO 249 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M8 ;
TRACKS X 16 DO 313 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M6 ;
TRACKS X 12 DO 417 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M5 ;
TRACKS X 45 DO 554 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M4 ;
TRACKS X 9 DO 556 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M3 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M1 ;
COMPONENTS 11 ;
    - b1 BUFx2_ASAP7_75t_L + PLACED ( 7992 9990 ) FS ;
    - b2 BUFx2_ASAP7_75t_L + PLACED ( 8586 9720 ) N ;
    - b3 BUFx2_ASAP7_75t_L + PLACED ( 9342 9720 ) N ;
    - b4 BUFx2_ASAP7_75t_L + PLACED ( 9612 9990 ) FS ;
    - b5 BUFx2_ASAP7_75t_L + PLACED ( 9882 9990 ) FS ;
    - b6 BUFx2_ASAP7_75t_L + PLACED ( 10152 9990 ) FS ;
    - o0 BUFx2_ASAP7_75t_L + PLACED ( 13878 9990 ) FS ;
    - r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5670 9720 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 7506 9720 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 9774 9720 ) N ;
    - r3 DFFHQNx1_ASAP7_75t_L + PLACED ( 10584 9990 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 9900 ) N ;
    - in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 9996 ) N ;
    - out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 9996 ) N ;
END PINS
NETS 13 ;
    - c1 ( b2 A ) ( b1 Y ) + USE SIGNAL ;
    - c2 ( b3 A ) ( b2 Y ) + USE SIGNAL ;
    - c3 ( b4 A ) ( b3 Y ) + USE SIGNAL ;
    - c4 ( b5 A ) ( b4 Y ) + USE SIGNAL ;
    - c5 ( b6 A ) ( b5 Y ) + USE SIGNAL ;
    - c6 ( r3 CLK ) ( r2 CLK ) ( b6 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r1 CLK ) ( r0 CLK ) ( b1 A ) + USE SIGNAL ;
    - in0 ( PIN in0 ) ( r0 D ) + USE SIGNAL ;
    - out0 ( PIN out0 ) ( o0 Y ) + USE SIGNAL ;
    - q0 ( r1 D ) ( r0 QN ) + USE SIGNAL ;
    - q1 ( r2 D ) ( r1 QN ) + USE SIGNAL ;
    - q2 ( r3 D ) ( r2 QN ) + USE SIGNAL ;
    - q3 ( r3 QN ) ( o0 A ) + USE SIGNAL ;
END NETS
END DESIGN
