VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 30240 ) ;
COMPONENTS 3 ;
    - root sg13g2_buf_4 + PLACED ( 9600 3780 ) N ;
    - flop_a sg13g2_dfrbp_1 + PLACED ( 9600 11340 ) N ;
    - flop_b sg13g2_dfrbp_1 + PLACED ( 9600 22680 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 4800 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK ;
    - clk_root ( root X ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - data ( flop_a Q ) ( flop_b D ) + USE SIGNAL ;
    - back ( flop_b Q ) ( flop_a D ) + USE SIGNAL ;
END NETS
END DESIGN
