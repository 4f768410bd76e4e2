VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drop_cut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
VIAS 5 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
    - via2_3_4000_440_1_10_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via3_4_4000_440_1_10_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 10  ;
    - via4_5_4000_440_1_10_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via5_6_4000_440_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 530 420  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 2 ;
    - load sg13g2_inv_1 + PLACED ( 49280 5000 ) N ;
    - DECAP_0 sg13g2_decap_8 + PLACED ( 23320 5000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 8780 ) ( 100000 8780 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 5000 ) ( 100000 5000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 90000 0 ) ( 90000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 90000 5000 ) via1_2_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 90000 5000 ) via2_3_4000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 90000 5000 ) via3_4_4000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 90000 5000 ) via4_5_4000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 90000 5000 ) via5_6_4000_440_1_4_840_840 ;
END SPECIALNETS
END DESIGN
