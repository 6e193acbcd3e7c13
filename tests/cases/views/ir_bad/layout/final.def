VERSION 5.8 ;
DESIGN mtd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
END DESIGN
