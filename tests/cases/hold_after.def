# hold_after.def    Same block with a delay cell on every launch
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 29 ;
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
    - hold1 sg13g2_dlygate4sd3_1 ;
    - hold2 sg13g2_dlygate4sd3_1 ;
    - hold3 sg13g2_dlygate4sd3_1 ;
    - hold4 sg13g2_dlygate4sd3_1 ;
    - rebuffer1 sg13g2_buf_2 ;
END COMPONENTS

NETS 9 ;
    - launch0_q ( launch0 Q ) ( hold1 A ) ;
    - launch1_q ( launch1 Q ) ( hold2 A ) ;
    - launch2_q ( launch2 Q ) ( hold3 A ) ;
    - launch3_q ( launch3 Q ) ( hold4 A ) ( rebuffer1 A ) ;
    - net1 ( hold1 X ) ( logic0 A ) ;
    - net2 ( hold2 X ) ( logic1 A ) ;
    - net3 ( hold3 X ) ( logic2 A ) ;
    - net4 ( hold4 X ) ( logic3 A ) ;
    - net5 ( rebuffer1 X ) ( logic4 A ) ;
END NETS

END DESIGN
