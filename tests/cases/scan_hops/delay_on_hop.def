VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_hops_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 6 ;
    - flop_a sg13g2_sdfrbp_1 + PLACED ( 10000 10000 ) N ;
    - flop_b sg13g2_sdfrbp_1 + PLACED ( 60000 10000 ) N ;
    - flop_c sg13g2_sdfrbp_1 + PLACED ( 110000 10000 ) N ;
    - flop_d sg13g2_sdfrbp_1 + PLACED ( 160000 10000 ) N ;
    - flop_e sg13g2_sdfrbp_1 + PLACED ( 160000 50000 ) N ;
    - hold_a sg13g2_dlygate4sd3_1 + PLACED ( 40000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - hop_a ( flop_a Q ) ( hold_a A ) + USE SIGNAL ;
    - hop_b ( hold_a X ) ( flop_b SCD ) + USE SIGNAL ;
    - hop_c ( flop_b Q ) ( flop_c SCD ) + USE SIGNAL ;
    - hop_d ( flop_c Q ) ( flop_d SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_d Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_e SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_e Q ) + USE SIGNAL ;
END NETS
END DESIGN
