# ==============================================================
# slvt_heavy.def
# Placement with half of its cells in SLVT
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anchovy_wlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 8 ;
    - u_compare.match_q SDFHx1_ASAP7_75t_SL ;
    - u_compare.sum_0 NAND2xp5_ASAP7_75t_SL ;
    - u_compare.sum_1 XOR2xp5_ASAP7_75t_SL ;
    - u_compare.sum_2 NOR2xp33_ASAP7_75t_L ;
    - u_compare.sum_3 INVx1_ASAP7_75t_R ;
    - u_compare.sum_4 BUFx2_ASAP7_75t_R ;
    - tap_0 TAPCELL_ASAP7_75t_L ;
    - fill_0 DECAPx2_ASAP7_75t_L ;
END COMPONENTS

END DESIGN
