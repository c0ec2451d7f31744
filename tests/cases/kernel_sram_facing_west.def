# kernel_sram_facing_west.def    Kernel SRAM turned with its pins to the die edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cuillin_ical ;
UNITS DISTANCE MICRONS 1000 ;

COMPONENTS 1 ;
    - u_tables.u_kernel.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 4800 450580 ) E ;
END COMPONENTS

END DESIGN
