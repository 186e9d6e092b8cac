VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 100000 7560 ) ;
END SPECIALNETS
FILLS 3 ;
    - LAYER Metal2 RECT ( 1000 10000 ) ( 6000 12000 ) ;
    - LAYER Metal3 RECT ( 20000 10000 ) ( 22000 15000 ) ;
    - LAYER TopMetal1 RECT ( 40000 20000 ) ( 50000 25000 ) ;
END FILLS
END DESIGN
