# ============================================================
# 3_place.def : partition layout that breaks the floorplan plan
# ============================================================
# Faults: u_map0 not mirrored, a row and a cell inside the store's
# halo, a signal pin on the north edge, one scan chain of eight, and
# utilization far under the target; the chain ends on a
# synchronizer's first stage.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620000 2020000 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 3355 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 64260 FS DO 3355 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_store/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 4800 68040 ) N ;
    - u_map0/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 4800 695520 ) N ;
    - u_map1/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 830400 695520 ) FS ;
    - u_map2/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 4800 1383480 ) N ;
    - u_map3/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 830400 1383480 ) N ;
    - u_input/seg_reg sg13g2_sdfrbpq_1 + PLACED ( 400000 64260 ) FS ;
    - u_ctrl/u_reset_sync/reset_stage1 sg13g2_sdfrbpq_1 + PLACED ( 900000 7560 ) N ;
    - scan_out_buffer_1 sg13g2_buf_2 + PLACED ( 950000 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 200 ) + PLACED ( 1400000 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 200 ) + PLACED ( 1410000 100 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -200 ) ( 100 0 ) + PLACED ( 1000000 2019900 ) S ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_input/seg_reg SCD ) + USE SIGNAL ;
    - chain_0 ( u_input/seg_reg Q ) ( u_ctrl/u_reset_sync/reset_stage1 SCD ) + USE SIGNAL ;
    - chain_1 ( u_ctrl/u_reset_sync/reset_stage1 Q ) ( scan_out_buffer_1 A ) ( PIN rpt_valid ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_1 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
