VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_vt_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
    - u_lvt_0 INVx1_ASAP7_75t_L + PLACED ( 216 270 ) N ;
    - u_rvt_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - u_sram_0 DFFHQNx1_ASAP7_75t_SRAM + PLACED ( 540 810 ) N ;
END COMPONENTS
END DESIGN
