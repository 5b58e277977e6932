# hkc_top strip with a 20 um channel and two banks swapped
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hkc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1523232 306720 ) ;
COMPONENTS 8 ;
    - u_bank_0 hkc_bank + FIXED ( 15120 36720 ) N ;
    - u_bank_1 hkc_bank + FIXED ( 203040 36720 ) N ;
    - u_bank_2 hkc_bank + FIXED ( 390960 36720 ) N ;
    - u_bank_3 hkc_bank + FIXED ( 588512 36720 ) N ;
    - u_bank_4 hkc_bank + FIXED ( 776432 36720 ) N ;
    - u_bank_5 hkc_bank + FIXED ( 1152272 36720 ) N ;
    - u_bank_6 hkc_bank + FIXED ( 964352 36720 ) N ;
    - u_bank_7 hkc_bank + FIXED ( 1340192 36720 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 271716 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 200004 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 1522982 200004 ) N ;
    - lkp0_valid + NET lkp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 761628 250 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
    - lkp0_valid ( PIN lkp0_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_bank_0 scan_in[0] ) + USE SIGNAL ;
    - scan_u_bank_0_out_0 ( u_bank_0 scan_out[0] ) ( u_bank_1 scan_in[0] ) + USE SIGNAL ;
    - scan_u_bank_1_out_0 ( u_bank_1 scan_out[0] ) ( u_bank_2 scan_in[0] ) + USE SIGNAL ;
    - scan_u_bank_2_out_0 ( u_bank_2 scan_out[0] ) ( u_bank_3 scan_in[0] ) + USE SIGNAL ;
    - scan_u_bank_3_out_0 ( u_bank_3 scan_out[0] ) ( u_bank_4 scan_in[0] ) + USE SIGNAL ;
    - scan_u_bank_4_out_0 ( u_bank_4 scan_out[0] ) ( u_bank_5 scan_in[0] ) + USE SIGNAL ;
    - scan_u_bank_5_out_0 ( u_bank_5 scan_out[0] ) ( u_bank_6 scan_in[0] ) + USE SIGNAL ;
    - scan_u_bank_6_out_0 ( u_bank_6 scan_out[0] ) ( u_bank_7 scan_in[0] ) + USE SIGNAL ;
    - scan_u_bank_7_out_0 ( u_bank_7 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
