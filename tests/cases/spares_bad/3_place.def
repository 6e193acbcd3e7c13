# ============================================================
# 3_place.def : partition layout that breaks the spare plan
# ============================================================
# Faults: two groups where the step reported three, group 0 short of
# a nand2 and with a flop left movable, a spare flop stitched into
# chain 0, a spare output driving a register, a register 1,356 um from
# the nearest group, and spares far over their share of the area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1623520 2222640 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 3355 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1111320 FS DO 3355 BY 1 STEP 480 0 ;
COMPONENTS 61 ;
    - spare_g00_tie_lo_0 sg13g2_tielo + FIXED ( 100800 7560 ) N ;
    - spare_g00_flop_0 sg13g2_sdfrbp_1 + FIXED ( 102720 7560 ) N ;
    - spare_g00_tie_lo_1 sg13g2_tielo + FIXED ( 120960 7560 ) N ;
    - spare_g00_flop_1 sg13g2_sdfrbp_1 + PLACED ( 122880 7560 ) N ;
    - spare_g00_tie_lo_2 sg13g2_tielo + FIXED ( 141120 7560 ) N ;
    - spare_g00_flop_2 sg13g2_sdfrbp_1 + FIXED ( 143040 7560 ) N ;
    - spare_g00_buf_0 sg13g2_buf_4 + FIXED ( 161280 7560 ) N ;
    - spare_g00_buf_1 sg13g2_buf_4 + FIXED ( 165120 7560 ) N ;
    - spare_g00_tie_lo_3 sg13g2_tielo + FIXED ( 168960 7560 ) N ;
    - spare_g00_mux2_0 sg13g2_mux2_1 + FIXED ( 170880 7560 ) N ;
    - spare_g00_aoi21_0 sg13g2_a21oi_1 + FIXED ( 175680 7560 ) N ;
    - spare_g00_tie_lo_4 sg13g2_tielo + FIXED ( 178080 7560 ) N ;
    - spare_g00_aoi21_1 sg13g2_a21oi_1 + FIXED ( 180000 7560 ) N ;
    - spare_g00_oai21_0 sg13g2_o21ai_1 + FIXED ( 182400 7560 ) N ;
    - spare_g00_tie_lo_5 sg13g2_tielo + FIXED ( 184800 7560 ) N ;
    - spare_g00_oai21_1 sg13g2_o21ai_1 + FIXED ( 186720 7560 ) N ;
    - spare_g00_nand2_0 sg13g2_nand2_1 + FIXED ( 189120 7560 ) N ;
    - spare_g00_nand2_1 sg13g2_nand2_1 + FIXED ( 191040 7560 ) N ;
    - spare_g00_tie_lo_6 sg13g2_tielo + FIXED ( 192960 7560 ) N ;
    - spare_g00_nand2_2 sg13g2_nand2_1 + FIXED ( 194880 7560 ) N ;
    - spare_g00_nor2_0 sg13g2_nor2_1 + FIXED ( 196800 7560 ) N ;
    - spare_g00_nor2_1 sg13g2_nor2_1 + FIXED ( 198720 7560 ) N ;
    - spare_g00_tie_lo_7 sg13g2_tielo + FIXED ( 200640 7560 ) N ;
    - spare_g00_nor2_2 sg13g2_nor2_1 + FIXED ( 202560 7560 ) N ;
    - spare_g00_nor2_3 sg13g2_nor2_1 + FIXED ( 204480 7560 ) N ;
    - spare_g00_inv_0 sg13g2_inv_1 + FIXED ( 206400 7560 ) N ;
    - spare_g00_inv_1 sg13g2_inv_1 + FIXED ( 207840 7560 ) N ;
    - spare_g00_inv_2 sg13g2_inv_1 + FIXED ( 209280 7560 ) N ;
    - spare_g00_inv_3 sg13g2_inv_1 + FIXED ( 210720 7560 ) N ;
    - spare_g01_tie_lo_0 sg13g2_tielo + FIXED ( 900000 7560 ) N ;
    - spare_g01_flop_0 sg13g2_sdfrbp_1 + FIXED ( 901920 7560 ) N ;
    - spare_g01_tie_lo_1 sg13g2_tielo + FIXED ( 920160 7560 ) N ;
    - spare_g01_flop_1 sg13g2_sdfrbp_1 + FIXED ( 922080 7560 ) N ;
    - spare_g01_tie_lo_2 sg13g2_tielo + FIXED ( 940320 7560 ) N ;
    - spare_g01_flop_2 sg13g2_sdfrbp_1 + FIXED ( 942240 7560 ) N ;
    - spare_g01_buf_0 sg13g2_buf_4 + FIXED ( 960480 7560 ) N ;
    - spare_g01_buf_1 sg13g2_buf_4 + FIXED ( 964320 7560 ) N ;
    - spare_g01_tie_lo_3 sg13g2_tielo + FIXED ( 968160 7560 ) N ;
    - spare_g01_mux2_0 sg13g2_mux2_1 + FIXED ( 970080 7560 ) N ;
    - spare_g01_aoi21_0 sg13g2_a21oi_1 + FIXED ( 974880 7560 ) N ;
    - spare_g01_tie_lo_4 sg13g2_tielo + FIXED ( 977280 7560 ) N ;
    - spare_g01_aoi21_1 sg13g2_a21oi_1 + FIXED ( 979200 7560 ) N ;
    - spare_g01_oai21_0 sg13g2_o21ai_1 + FIXED ( 981600 7560 ) N ;
    - spare_g01_tie_lo_5 sg13g2_tielo + FIXED ( 984000 7560 ) N ;
    - spare_g01_oai21_1 sg13g2_o21ai_1 + FIXED ( 985920 7560 ) N ;
    - spare_g01_nand2_0 sg13g2_nand2_1 + FIXED ( 988320 7560 ) N ;
    - spare_g01_nand2_1 sg13g2_nand2_1 + FIXED ( 990240 7560 ) N ;
    - spare_g01_tie_lo_6 sg13g2_tielo + FIXED ( 992160 7560 ) N ;
    - spare_g01_nand2_2 sg13g2_nand2_1 + FIXED ( 994080 7560 ) N ;
    - spare_g01_nand2_3 sg13g2_nand2_1 + FIXED ( 996000 7560 ) N ;
    - spare_g01_nor2_0 sg13g2_nor2_1 + FIXED ( 997920 7560 ) N ;
    - spare_g01_nor2_1 sg13g2_nor2_1 + FIXED ( 999840 7560 ) N ;
    - spare_g01_tie_lo_7 sg13g2_tielo + FIXED ( 1001760 7560 ) N ;
    - spare_g01_nor2_2 sg13g2_nor2_1 + FIXED ( 1003680 7560 ) N ;
    - spare_g01_nor2_3 sg13g2_nor2_1 + FIXED ( 1005600 7560 ) N ;
    - spare_g01_inv_0 sg13g2_inv_1 + FIXED ( 1007520 7560 ) N ;
    - spare_g01_inv_1 sg13g2_inv_1 + FIXED ( 1008960 7560 ) N ;
    - spare_g01_inv_2 sg13g2_inv_1 + FIXED ( 1010400 7560 ) N ;
    - spare_g01_inv_3 sg13g2_inv_1 + FIXED ( 1011840 7560 ) N ;
    - u_input/seg_reg sg13g2_sdfrbpq_1 + PLACED ( 400000 1111320 ) FS ;
    - u_report/rpt_valid_reg sg13g2_sdfrbpq_1 + PLACED ( 600000 7560 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 200 ) + PLACED ( 1400000 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 200 ) + PLACED ( 1410000 100 ) N ;
END PINS
NETS 20 ;
    - spare_g00_tied_lo_0 ( spare_g00_tie_lo_0 L_LO ) ( spare_g00_flop_0 D ) ( spare_g00_flop_0 SCD ) ( spare_g00_flop_0 SCE ) ( spare_g00_flop_0 CLK ) ( spare_g00_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_g00_tied_lo_1 ( spare_g00_tie_lo_1 L_LO ) ( spare_g00_flop_1 D ) ( spare_g00_flop_1 SCD ) ( spare_g00_flop_1 SCE ) ( spare_g00_flop_1 CLK ) ( spare_g00_flop_1 RESET_B ) + USE SIGNAL ;
    - spare_g00_tied_lo_2 ( spare_g00_tie_lo_2 L_LO ) ( spare_g00_flop_2 D ) ( spare_g00_flop_2 SCD ) ( spare_g00_flop_2 SCE ) ( spare_g00_flop_2 CLK ) ( spare_g00_flop_2 RESET_B ) ( spare_g00_buf_0 A ) ( spare_g00_buf_1 A ) + USE SIGNAL ;
    - spare_g00_tied_lo_3 ( spare_g00_tie_lo_3 L_LO ) ( spare_g00_mux2_0 A0 ) ( spare_g00_mux2_0 A1 ) ( spare_g00_mux2_0 S ) ( spare_g00_aoi21_0 A1 ) ( spare_g00_aoi21_0 A2 ) ( spare_g00_aoi21_0 B1 ) + USE SIGNAL ;
    - spare_g00_tied_lo_4 ( spare_g00_tie_lo_4 L_LO ) ( spare_g00_aoi21_1 A1 ) ( spare_g00_aoi21_1 A2 ) ( spare_g00_aoi21_1 B1 ) ( spare_g00_oai21_0 A1 ) ( spare_g00_oai21_0 A2 ) ( spare_g00_oai21_0 B1 ) + USE SIGNAL ;
    - spare_g00_tied_lo_5 ( spare_g00_tie_lo_5 L_LO ) ( spare_g00_oai21_1 A1 ) ( spare_g00_oai21_1 A2 ) ( spare_g00_oai21_1 B1 ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) + USE SIGNAL ;
    - spare_g00_tied_lo_6 ( spare_g00_tie_lo_6 L_LO ) ( spare_g00_nand2_2 A ) ( spare_g00_nand2_2 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B ) + USE SIGNAL ;
    - spare_g00_tied_lo_7 ( spare_g00_tie_lo_7 L_LO ) ( spare_g00_nor2_2 A ) ( spare_g00_nor2_2 B ) ( spare_g00_nor2_3 A ) ( spare_g00_nor2_3 B ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_inv_2 A ) ( spare_g00_inv_3 A ) + USE SIGNAL ;
    - spare_g01_tied_lo_0 ( spare_g01_tie_lo_0 L_LO ) ( spare_g01_flop_0 D ) ( spare_g01_flop_0 SCD ) ( spare_g01_flop_0 SCE ) ( spare_g01_flop_0 CLK ) ( spare_g01_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_g01_tied_lo_1 ( spare_g01_tie_lo_1 L_LO ) ( spare_g01_flop_1 D ) ( spare_g01_flop_1 SCD ) ( spare_g01_flop_1 SCE ) ( spare_g01_flop_1 CLK ) ( spare_g01_flop_1 RESET_B ) + USE SIGNAL ;
    - spare_g01_tied_lo_2 ( spare_g01_tie_lo_2 L_LO ) ( spare_g01_flop_2 D ) ( spare_g01_flop_2 SCE ) ( spare_g01_flop_2 CLK ) ( spare_g01_flop_2 RESET_B ) ( spare_g01_buf_0 A ) ( spare_g01_buf_1 A ) + USE SIGNAL ;
    - spare_g01_tied_lo_3 ( spare_g01_tie_lo_3 L_LO ) ( spare_g01_mux2_0 A0 ) ( spare_g01_mux2_0 A1 ) ( spare_g01_mux2_0 S ) ( spare_g01_aoi21_0 A1 ) ( spare_g01_aoi21_0 A2 ) ( spare_g01_aoi21_0 B1 ) + USE SIGNAL ;
    - spare_g01_tied_lo_4 ( spare_g01_tie_lo_4 L_LO ) ( spare_g01_aoi21_1 A1 ) ( spare_g01_aoi21_1 A2 ) ( spare_g01_aoi21_1 B1 ) ( spare_g01_oai21_0 A1 ) ( spare_g01_oai21_0 A2 ) ( spare_g01_oai21_0 B1 ) + USE SIGNAL ;
    - spare_g01_tied_lo_5 ( spare_g01_tie_lo_5 L_LO ) ( spare_g01_oai21_1 A1 ) ( spare_g01_oai21_1 A2 ) ( spare_g01_oai21_1 B1 ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) + USE SIGNAL ;
    - spare_g01_tied_lo_6 ( spare_g01_tie_lo_6 L_LO ) ( spare_g01_nand2_2 A ) ( spare_g01_nand2_2 B ) ( spare_g01_nand2_3 A ) ( spare_g01_nand2_3 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) + USE SIGNAL ;
    - spare_g01_tied_lo_7 ( spare_g01_tie_lo_7 L_LO ) ( spare_g01_nor2_2 A ) ( spare_g01_nor2_2 B ) ( spare_g01_nor2_3 A ) ( spare_g01_nor2_3 B ) ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A ) ( spare_g01_inv_2 A ) ( spare_g01_inv_3 A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_g01_flop_2 SCD ) + USE SIGNAL ;
    - chain_0 ( spare_g01_flop_2 Q ) ( u_input/seg_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_input/seg_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_out ( spare_g01_nor2_0 Y ) ( u_report/rpt_valid_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
