VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
NONDEFAULTRULES 1 ;
    - clock_double_space
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200 SPACING 420
      + LAYER Metal3 WIDTH 200 SPACING 420
      + LAYER Metal4 WIDTH 200 SPACING 420
      + LAYER Metal5 WIDTH 200 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
 ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - root sg13g2_buf_1 + PLACED ( 9600 11340 ) N ;
    - flop sg13g2_dfrbp_1 + PLACED ( 24000 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 10080 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 400 100 )
        + PLACED ( 0 15960 ) N ;
END PINS
FILLS 3 ;
    - LAYER Metal2 RECT ( 2000 20000 ) ( 4000 22000 ) ;
    - LAYER Metal3 RECT ( 26000 15430 ) ( 28000 17430 ) ;
    - LAYER Metal4 RECT ( 26000 14000 ) ( 28000 16000 ) ;
END FILLS
NETS 3 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_double_space
      + ROUTED Metal2 ( 10080 0 ) ( * 13440 )
      NEW Metal1 ( 10080 13440 ) Via1_YX ;
    - clk_leaf ( root X ) ( flop CLK ) + USE CLOCK + NONDEFAULTRULE clock_double_space
      + ROUTED Metal2 ( 11040 13940 ) ( * 15120 )
      NEW Metal3 ( 11040 15120 ) ( 30720 * )
      NEW Metal2 ( 30720 15120 ) ( * 13020 )
      NEW Metal1 ( 11040 13940 ) Via1_YX
      NEW Metal2 ( 11040 15120 ) Via2_YX
      NEW Metal2 ( 30720 15120 ) Via2_YX
      NEW Metal1 ( 30720 13020 ) Via1_YX ;
    - data_in ( PIN data_in ) ( flop D ) + USE SIGNAL
      + ROUTED Metal3 ( 0 15960 ) ( 24480 * )
      NEW Metal2 ( 24480 15960 ) ( * 12840 )
      NEW Metal2 ( 24480 15960 ) Via2_YX
      NEW Metal1 ( 24480 12840 ) Via1_YX ;
END NETS
END DESIGN
