VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_hops_used_spare ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 7 ;
    - flop_a sg13g2_sdfrbp_1 + PLACED ( 10000 10000 ) N ;
    - spare_g00_flop_0 sg13g2_sdfrbp_1 + PLACED ( 60000 10000 ) N ;
    - flop_b sg13g2_sdfrbp_1 + PLACED ( 110000 10000 ) N ;
    - flop_c sg13g2_sdfrbp_1 + PLACED ( 10000 50000 ) N ;
    - flop_d sg13g2_sdfrbp_1 + PLACED ( 60000 50000 ) N ;
    - flop_e sg13g2_sdfrbp_1 + PLACED ( 110000 50000 ) N ;
    - spare_g00_flop_1 sg13g2_sdfrbp_1 + PLACED ( 160000 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - hop_a ( flop_a Q ) ( spare_g00_flop_0 SCD ) + USE SIGNAL ;
    - hop_b ( spare_g00_flop_0 Q ) ( flop_b SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SCD ) + USE SIGNAL ;
    - hop_c ( flop_c Q ) ( flop_d SCD ) + USE SIGNAL ;
    - hop_d ( flop_d Q ) ( flop_e SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_e Q ) + USE SIGNAL ;
    - spare_g00_tied_lo_1 ( spare_g00_flop_1 SCD ) + USE SIGNAL ;
END NETS
END DESIGN
