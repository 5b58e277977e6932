# hkc_bank with one flop on each of its two chains, for bad_top_scan.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hkc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177552 199800 ) ;
COMPONENTS 2 ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 140000 ) N ;
    - ring_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 150000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 88000 199550 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 160000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 140004 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 141012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 177302 140004 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 177302 141012 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
    - core_q ( core_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( ring_flop SI ) + USE SIGNAL ;
    - ring_q ( ring_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
