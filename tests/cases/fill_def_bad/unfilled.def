VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_1 CoreSite 4800 7560 N DO 63 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - source sg13g2_buf_1 + PLACED ( 9600 7560 ) N ;
    - sink sg13g2_buf_1 + PLACED ( 28800 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 10080 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 11340 ) ( 35040 11340 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 35040 7560 ) ;
END SPECIALNETS
NETS 2 ;
    - data ( source X ) ( sink A ) + USE SIGNAL
      + ROUTED Metal2 ( 11040 9660 ) ( * 12180 )
      NEW Metal3 ( 11040 12180 ) ( 29280 * )
      NEW Metal2 ( 29280 12180 ) ( * 9660 )
      NEW Metal1 ( 11040 9660 ) Via1_YX
      NEW Metal2 ( 11040 12180 ) Via2_YX
      NEW Metal2 ( 29280 12180 ) Via2_YX
      NEW Metal1 ( 29280 9660 ) Via1_YX ;
    - data_in ( PIN data_in ) ( source A ) + USE SIGNAL
      + ROUTED Metal2 ( 10080 0 ) ( * 9660 )
      NEW Metal1 ( 10080 9660 ) Via1_XX ;
END NETS
END DESIGN
