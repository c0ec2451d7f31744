# outline_small.def    Outline sized for the SRAM strips alone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cuillin_ical ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 1209600 604800 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 4800 597240 FS DO 2500 BY 1 STEP 480 0 ;

COMPONENTS 8 ;
    - u_frame_store.u_bank0.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist ;
    - u_frame_store.u_bank1.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist ;
    - u_frame_store.u_bank2.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist ;
    - u_frame_store.u_bank3.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist ;
    - u_frame_store.u_bank4.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist ;
    - u_frame_store.u_bank5.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist ;
    - u_tables.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist ;
    - u_tables.u_gain.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist ;
END COMPONENTS

END DESIGN
