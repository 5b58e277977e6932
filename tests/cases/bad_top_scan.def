# hkc_top strip with a top flop on a bank chain, a south chain through the north band, a chain that
# steps back west to an output in the wrong band, a ring chain that ends on a synchronizer stage behind
# a gate, and a flop on no chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hkc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1523232 356130 ) ;
COMPONENTS 19 ;
    - u_bank_0 hkc_bank + FIXED ( 15120 56160 ) N ;
    - u_bank_1 hkc_bank + FIXED ( 203040 56160 ) N ;
    - u_bank_2 hkc_bank + FIXED ( 390960 56160 ) N ;
    - u_bank_3 hkc_bank + FIXED ( 578880 56160 ) N ;
    - u_bank_4 hkc_bank + FIXED ( 766800 56160 ) N ;
    - u_bank_5 hkc_bank + FIXED ( 954720 56160 ) N ;
    - u_bank_6 hkc_bank + FIXED ( 1142640 56160 ) N ;
    - u_bank_7 hkc_bank + FIXED ( 1330560 56160 ) N ;
    - between SDFHx1_ASAP7_75t_R + PLACED ( 770000 300000 ) N ;
    - south_0 SDFHx1_ASAP7_75t_R + PLACED ( 600000 20000 ) N ;
    - south_1 SDFHx1_ASAP7_75t_R + PLACED ( 700000 300000 ) N ;
    - south_2 SDFHx1_ASAP7_75t_R + PLACED ( 800000 20000 ) N ;
    - north_0 SDFHx1_ASAP7_75t_R + PLACED ( 900000 300000 ) N ;
    - north_1 SDFHx1_ASAP7_75t_R + PLACED ( 500000 300000 ) N ;
    - north_2 SDFHx1_ASAP7_75t_R + PLACED ( 1000000 300000 ) N ;
    - ring_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 280000 ) N ;
    - ring_meta SDFHx1_ASAP7_75t_R + PLACED ( 200000 280000 ) N ;
    - loose SDFHx1_ASAP7_75t_R + PLACED ( 1100000 320000 ) N ;
    - meta_gate AND2x2_ASAP7_75t_R + PLACED ( 150000 280000 ) N ;
END COMPONENTS
PINS 13 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 306132 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 305172 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 303252 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 196164 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 197172 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 1522982 196164 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 1522982 197172 ) N ;
    - scan_in_top[0] + NET scan_in_top[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 20004 ) N ;
    - scan_out_top[0] + NET scan_out_top[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 1522982 20004 ) N ;
    - scan_in_top[1] + NET scan_in_top[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 300012 ) N ;
    - scan_out_top[1] + NET scan_out_top[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 1522982 20484 ) N ;
    - scan_in_top[2] + NET scan_in_top[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 280020 ) N ;
    - scan_out_top[2] + NET scan_out_top[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 1522982 280020 ) N ;
END PINS
NETS 34 ;
    - core_clk ( PIN core_clk ) ( between CLK ) ( south_0 CLK ) ( south_1 CLK ) ( south_2 CLK ) ( north_0 CLK ) ( north_1 CLK ) ( north_2 CLK ) ( loose CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_0 CLK ) ( ring_meta CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_bank_0 scan_in[0] ) + USE SIGNAL ;
    - bank_chain_0_1 ( u_bank_0 scan_out[0] ) ( u_bank_1 scan_in[0] ) + USE SIGNAL ;
    - bank_chain_0_2 ( u_bank_1 scan_out[0] ) ( u_bank_2 scan_in[0] ) + USE SIGNAL ;
    - bank_chain_0_3 ( u_bank_2 scan_out[0] ) ( between SI ) + USE SIGNAL ;
    - bank_chain_0_4 ( between QN ) ( u_bank_3 scan_in[0] ) + USE SIGNAL ;
    - bank_chain_0_5 ( u_bank_3 scan_out[0] ) ( u_bank_4 scan_in[0] ) + USE SIGNAL ;
    - bank_chain_0_6 ( u_bank_4 scan_out[0] ) ( u_bank_5 scan_in[0] ) + USE SIGNAL ;
    - bank_chain_0_7 ( u_bank_5 scan_out[0] ) ( u_bank_6 scan_in[0] ) + USE SIGNAL ;
    - bank_chain_0_8 ( u_bank_6 scan_out[0] ) ( u_bank_7 scan_in[0] ) + USE SIGNAL ;
    - bank_chain_0_end ( u_bank_7 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_bank_0 scan_in[1] ) + USE SIGNAL ;
    - bank_chain_1_1 ( u_bank_0 scan_out[1] ) ( u_bank_1 scan_in[1] ) + USE SIGNAL ;
    - bank_chain_1_2 ( u_bank_1 scan_out[1] ) ( u_bank_2 scan_in[1] ) + USE SIGNAL ;
    - bank_chain_1_3 ( u_bank_2 scan_out[1] ) ( u_bank_3 scan_in[1] ) + USE SIGNAL ;
    - bank_chain_1_4 ( u_bank_3 scan_out[1] ) ( u_bank_4 scan_in[1] ) + USE SIGNAL ;
    - bank_chain_1_5 ( u_bank_4 scan_out[1] ) ( u_bank_5 scan_in[1] ) + USE SIGNAL ;
    - bank_chain_1_6 ( u_bank_5 scan_out[1] ) ( u_bank_6 scan_in[1] ) + USE SIGNAL ;
    - bank_chain_1_7 ( u_bank_6 scan_out[1] ) ( u_bank_7 scan_in[1] ) + USE SIGNAL ;
    - bank_chain_1_end ( u_bank_7 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in_top[0] ( PIN scan_in_top[0] ) ( south_0 SI ) + USE SIGNAL ;
    - top_chain_0_1 ( south_0 QN ) ( south_1 SI ) + USE SIGNAL ;
    - top_chain_0_2 ( south_1 QN ) ( south_2 SI ) + USE SIGNAL ;
    - top_chain_0_end ( south_2 QN ) ( PIN scan_out_top[0] ) + USE SIGNAL ;
    - scan_in_top[1] ( PIN scan_in_top[1] ) ( north_0 SI ) + USE SIGNAL ;
    - top_chain_1_1 ( north_0 QN ) ( meta_gate B ) ( north_1 SI ) + USE SIGNAL ;
    - top_chain_1_2 ( north_1 QN ) ( north_2 SI ) + USE SIGNAL ;
    - top_chain_1_end ( north_2 QN ) ( PIN scan_out_top[1] ) + USE SIGNAL ;
    - scan_in_top[2] ( PIN scan_in_top[2] ) ( ring_0 SI ) + USE SIGNAL ;
    - top_chain_2_1 ( ring_0 QN ) ( ring_meta SI ) + USE SIGNAL ;
    - top_chain_2_end ( ring_meta QN ) ( PIN scan_out_top[2] ) + USE SIGNAL ;
    - ring_rst_n ( PIN ring_rst_n ) ( meta_gate A ) + USE SIGNAL ;
    - meta_d ( meta_gate Y ) ( ring_meta D ) + USE SIGNAL ;
END NETS
END DESIGN
