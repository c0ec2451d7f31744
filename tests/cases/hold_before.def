# hold_before.def    Small block before hold repair
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 24 ;
    - launch0 sg13g2_dfrbpq_1 ;
    - launch1 sg13g2_dfrbpq_1 ;
    - launch2 sg13g2_dfrbpq_1 ;
    - launch3 sg13g2_dfrbpq_1 ;
    - logic0 sg13g2_nand2_1 ;
    - logic1 sg13g2_nand2_1 ;
    - logic2 sg13g2_nand2_1 ;
    - logic3 sg13g2_nand2_1 ;
    - logic4 sg13g2_nand2_1 ;
    - logic5 sg13g2_nand2_1 ;
    - logic6 sg13g2_nand2_1 ;
    - logic7 sg13g2_nand2_1 ;
    - logic8 sg13g2_nand2_1 ;
    - logic9 sg13g2_nand2_1 ;
    - logic10 sg13g2_nand2_1 ;
    - logic11 sg13g2_nand2_1 ;
    - logic12 sg13g2_nand2_1 ;
    - logic13 sg13g2_nand2_1 ;
    - logic14 sg13g2_nand2_1 ;
    - logic15 sg13g2_nand2_1 ;
    - logic16 sg13g2_nand2_1 ;
    - logic17 sg13g2_nand2_1 ;
    - logic18 sg13g2_nand2_1 ;
    - logic19 sg13g2_nand2_1 ;
END COMPONENTS

NETS 4 ;
    - launch0_q ( launch0 Q ) ( logic0 A ) ;
    - launch1_q ( launch1 Q ) ( logic1 A ) ;
    - launch2_q ( launch2 Q ) ( logic2 A ) ;
    - launch3_q ( launch3 Q ) ( logic3 A ) ;
END NETS

END DESIGN
