VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iwa_slice ;
# a slice placement with one fault of each kind that the floorplan check knows
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 192240 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_703 asap7sc7p5t 0 190890 FS DO 1200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
# pins turned to the die edge
    - u_ways_lo.u_macro fakeram_256x128 + FIXED ( 0 12120 ) N ;
    - u_ways_hi.u_macro fakeram_256x128 + FIXED ( 0 96120 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 30024 1080 ) N ;
# inside the keep-out of u_ways_lo
    - stray INVx1_ASAP7_75t_R + PLACED ( 17280 50220 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30024 60480 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 34020 60480 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 38016 60480 ) N ;
# a plain flop
    - plain DFFHQNx1_ASAP7_75t_R + PLACED ( 42012 60480 ) N ;
END COMPONENTS
PINS 13 ;
# a header input on the south edge
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 42 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19600 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20400 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20800 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21200 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21600 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22400 42 ) N ;
    - filter_enable + NET filter_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22800 42 ) N ;
    - parity_inject + NET parity_inject + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23200 42 ) N ;
    - init_done + NET init_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23600 42 ) N ;
# supply pin on M6
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -144 -95049 ) ( 144 95049 )
        + FIXED ( 32400 96120 ) N ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_ab ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_b_out ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SI ) + USE SIGNAL ;
# chain 1 stops at flop_c
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_c CLK ) ( plain CLK ) + USE SIGNAL ;
# chain 0 mixes clocks
    - apb_clk ( PIN apb_clk ) ( flop_b CLK ) + USE SIGNAL ;
END NETS
END DESIGN
