VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_vt_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 15 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 1134 270 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 5000 2000 ) N ;
    - u_lvt_0 INVx1_ASAP7_75t_L + PLACED ( 216 270 ) N ;
    - u_lvt_1 BUFx2_ASAP7_75t_L + PLACED ( 324 270 ) N ;
    - u_lvt_2 NAND2xp5_ASAP7_75t_L + PLACED ( 432 270 ) N ;
    - u_rvt_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - u_rvt_1 INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
    - u_slvt_0 BUFx4f_ASAP7_75t_SL + PLACED ( 216 810 ) N ;
    - u_slvt_1 BUFx4f_ASAP7_75t_SL + PLACED ( 540 810 ) N ;
    - u_slvt_2 INVx2_ASAP7_75t_SL + PLACED ( 864 810 ) N ;
    - u_slvt_3 NOR2xp33_ASAP7_75t_SL + PLACED ( 1080 810 ) N ;
    - u_slvt_4 AND2x2_ASAP7_75t_SL + PLACED ( 1296 810 ) N ;
    - fill_1 FILLER_ASAP7_75t_SL + PLACED ( 1620 810 ) N ;
END COMPONENTS
END DESIGN
