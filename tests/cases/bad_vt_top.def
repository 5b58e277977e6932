VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_vt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 12000 ) ;
COMPONENTS 13 ;
    - u_bank_0 bad_vt_bank + FIXED ( 0 1000 ) N ;
    - u_bank_1 bad_vt_bank + FIXED ( 25000 1000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 20000 270 ) N ;
    - u_lvt_0 INVx1_ASAP7_75t_L + PLACED ( 20216 270 ) N ;
    - u_lvt_1 BUFx2_ASAP7_75t_L + PLACED ( 20324 270 ) N ;
    - u_rvt_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20540 540 ) FS ;
    - u_rvt_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 21620 540 ) FS ;
    - u_rvt_2 INVx1_ASAP7_75t_R + PLACED ( 22700 540 ) FS ;
    - u_rvt_3 BUFx2_ASAP7_75t_R + PLACED ( 22808 540 ) FS ;
    - u_rvt_4 NAND2xp5_ASAP7_75t_R + PLACED ( 22970 540 ) FS ;
    - u_rvt_5 INVx1_ASAP7_75t_R + PLACED ( 23132 540 ) FS ;
    - u_slvt_0 BUFx4f_ASAP7_75t_SL + PLACED ( 20216 810 ) N ;
    - u_slvt_1 BUFx4f_ASAP7_75t_SL + PLACED ( 20540 810 ) N ;
END COMPONENTS
END DESIGN
