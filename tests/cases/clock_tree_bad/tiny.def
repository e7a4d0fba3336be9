VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 45360 ) ;

COMPONENTS 3 ;
    - root sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
    - flop_near sg13g2_dfrbp_1 + PLACED ( 9600 11340 ) N ;
    - flop_far sg13g2_dfrbp_1 + PLACED ( 9600 37800 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 4800 0 ) N ;
END PINS

NETS 2 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK ;
    - clk_root ( root X ) ( flop_near CLK ) ( flop_far CLK ) + USE CLOCK ;
END NETS

END DESIGN
