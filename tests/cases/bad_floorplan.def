VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hkc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176904 198720 ) ;
COMPONENTS 3 ;
    - u_tag_0.u_macro fakeram_256x128 + FIXED ( 0 111456 ) N ;
    - u_slab_0.u_macro fakeram_256x128 + FIXED ( 42984 111456 ) FN ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 17000 150000 ) N ;
END COMPONENTS
PINS 2 ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80000 42 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
END PINS
NETS 2 ;
    - req0_valid ( PIN req0_valid ) ( _00001_ A ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) + USE SIGNAL ;
END NETS
END DESIGN
