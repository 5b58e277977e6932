# hkc_bank with a core chain that ends on a synchronizer stage behind a gate, a core flop on the ring chain
# and a flop on no chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hkc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177552 199800 ) ;
COMPONENTS 7 ;
    - core_first SDFHx1_ASAP7_75t_R + PLACED ( 20000 140000 ) N ;
    - core_meta SDFHx1_ASAP7_75t_R + PLACED ( 40000 140000 ) N ;
    - ring_first SDFHx1_ASAP7_75t_R + PLACED ( 20000 150000 ) N ;
    - ring_core SDFHx1_ASAP7_75t_R + PLACED ( 40000 150000 ) N ;
    - ring_last SDFHx1_ASAP7_75t_R + PLACED ( 60000 150000 ) N ;
    - loose SDFHx1_ASAP7_75t_R + PLACED ( 80000 150000 ) N ;
    - meta_gate AND2x2_ASAP7_75t_R + PLACED ( 30000 145000 ) N ;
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
NETS 11 ;
    - core_clk ( PIN core_clk ) ( core_first CLK ) ( core_meta CLK ) ( ring_core CLK ) ( loose CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_first CLK ) ( ring_last CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_first SI ) + USE SIGNAL ;
    - core_first_q ( core_first QN ) ( core_meta SI ) + USE SIGNAL ;
    - core_meta_q ( core_meta QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( ring_first SI ) + USE SIGNAL ;
    - ring_first_q ( ring_first QN ) ( ring_core SI ) ( meta_gate A ) + USE SIGNAL ;
    - ring_core_q ( ring_core QN ) ( ring_last SI ) + USE SIGNAL ;
    - ring_last_q ( ring_last QN ) ( PIN scan_out[1] ) ( meta_gate B ) + USE SIGNAL ;
    - meta_d ( meta_gate Y ) ( core_meta D ) + USE SIGNAL ;
    - loose_q ( loose QN ) + USE SIGNAL ;
END NETS
END DESIGN
