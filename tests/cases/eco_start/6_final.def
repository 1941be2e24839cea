VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 140940 ) ( 126846 140940 ) ( 126846 77490 ) ( 211410 77490 ) ( 211410 0 ) ;
END DESIGN
