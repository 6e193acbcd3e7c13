# ============================================================
# cell_classes_bad.def : partition layout with a torn component
# ============================================================
# The second component has lost the closing parenthesis of its
# location, so the line cannot be read.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1623520 2222640 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 3355 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - _1575_ sg13g2_inv_1 + PLACED ( 394560 1534680 ) N ;
    - _1576_ sg13g2_nor2_1 + PLACED ( 966240 102060 S ;
END COMPONENTS
END DESIGN
