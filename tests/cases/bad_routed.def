VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hkc_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1080 N DO 740 BY 1 STEP 54 0 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 370 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 2777 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2083 STEP 48 LAYER M4 ;
COMPONENTS 6 ;
    - u_ram_a fakeram_256x128 + PLACED ( 2000 10001 ) N ;
    - u_ram_b fakeram_256x128 + FIXED ( 10000 12000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
    - u_buf_2 BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5004 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6012 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 6012 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_flop VDD ) ( u_buf VDD ) ( u_buf_2 VDD ) + USE POWER ;
    - VSS ( u_flop VSS ) ( u_buf_2 VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;
    - in ( PIN in ) ( u_buf A ) ( u_buf_2 A ) + USE SIGNAL ;
    - d ( u_buf Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 1500 315 ) ( 3000 315 ) ;
    - q ( u_flop QN ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 1200 315 ) ( 2000 315 ) ;
    - out ( u_inv Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M4 ( 4100 6012 ) ( 39958 6012 ) ;
END NETS
END DESIGN
