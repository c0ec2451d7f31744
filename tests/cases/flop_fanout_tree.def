# flop_fanout_tree.def    Flop driving twenty loads through buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fanout_case ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 26 ;
    - launch sg13g2_dfrbpq_1 ;
    - quiet sg13g2_dfrbpq_1 ;
    - root sg13g2_buf_4 ;
    - branch0 sg13g2_buf_4 ;
    - branch1 sg13g2_inv_4 ;
    - branch2 sg13g2_inv_4 ;
    - load0 sg13g2_nand2_1 ;
    - load1 sg13g2_nand2_1 ;
    - load2 sg13g2_nand2_1 ;
    - load3 sg13g2_nand2_1 ;
    - load4 sg13g2_nand2_1 ;
    - load5 sg13g2_nand2_1 ;
    - load6 sg13g2_nand2_1 ;
    - load7 sg13g2_nand2_1 ;
    - load8 sg13g2_nand2_1 ;
    - load9 sg13g2_nand2_1 ;
    - load10 sg13g2_nand2_1 ;
    - load11 sg13g2_nand2_1 ;
    - load12 sg13g2_nand2_1 ;
    - load13 sg13g2_nand2_1 ;
    - load14 sg13g2_nand2_1 ;
    - load15 sg13g2_nand2_1 ;
    - load16 sg13g2_nand2_1 ;
    - load17 sg13g2_nand2_1 ;
    - load18 sg13g2_nand2_1 ;
    - load19 sg13g2_nand2_1 ;
END COMPONENTS

NETS 6 ;
    - launch_q ( launch Q ) ( root A ) ( load0 A ) ;
    - root_x ( root X ) ( branch0 A ) ( branch1 A ) ;
    - branch0_x ( branch0 X ) ( load1 A ) ( load2 A ) ( load3 A ) ( load4 A ) ( load5 A ) ( load6 A ) ( load7 A ) ( load8 A ) ( load9 A ) ;
    - branch1_y ( branch1 Y ) ( branch2 A ) ( load10 A ) ( load11 A ) ( load12 A ) ( load13 A ) ;
    - branch2_y ( branch2 Y ) ( load14 A ) ( load15 A ) ( load16 A ) ( load17 A ) ( load18 A ) ( load19 A ) ;
    - quiet_q ( quiet Q ) ( load0 B ) ( load1 B ) ( load2 B ) ;
END NETS

END DESIGN
