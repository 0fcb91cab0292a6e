VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 -5000 ) ( 20000 12000 ) ;
VIAS 1 ;
    - via1_1_2 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 15 5 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 1 ;
    - inverter sg13g2_inv_1 + PLACED ( 2000 0 ) FS ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1000 -500 ) ( 1000 500 )
        + FIXED ( 10000 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW Metal2 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 10000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 0 ) via1_1_2 ;
END SPECIALNETS
END DESIGN
