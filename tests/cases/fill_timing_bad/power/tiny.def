VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
    - via1_rail + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220
      + ENCLOSURE 50 125 5 50 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 )
      NEW Metal2 1000 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 3780 ) via1_rail ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 40000 7560 )
      NEW Metal2 1000 + SHAPE STRIPE ( 30000 0 ) ( 30000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 7560 ) via1_rail ;
END SPECIALNETS
END DESIGN
