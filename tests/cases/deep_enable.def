# ==============================================================
# deep_enable.def
# Capture gate enable four gates behind WVALID
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anchovy_wlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 6 ;
    - u_capture_gate.u_icg ICGx2_ASAP7_75t_L ;
    - u_capture.wready_q SDFHx1_ASAP7_75t_R ;
    - enable_and AND2x2_ASAP7_75t_R ;
    - enable_or OR2x2_ASAP7_75t_R ;
    - enable_nand NAND2xp5_ASAP7_75t_R ;
    - enable_nor NOR2xp33_ASAP7_75t_R ;
END COMPONENTS

PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL ;
    - s_axi_wvalid + NET s_axi_wvalid + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_capture_gate.u_icg CLK ) ( u_capture.wready_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_capture_gate.u_icg SE ) + USE SIGNAL ;
    - wready ( u_capture.wready_q QN ) ( enable_and B ) + USE SIGNAL ;
    - s_axi_wvalid ( PIN s_axi_wvalid ) ( enable_and A ) + USE SIGNAL ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) ( enable_or B ) + USE SIGNAL ;
    - stage_1 ( enable_and Y ) ( enable_or A ) + USE SIGNAL ;
    - stage_2 ( enable_or Y ) ( enable_nand A ) ( enable_nand B ) + USE SIGNAL ;
    - stage_3 ( enable_nand Y ) ( enable_nor A ) ( enable_nor B ) + USE SIGNAL ;
    - enable ( enable_nor Y ) ( u_capture_gate.u_icg ENA ) + USE SIGNAL ;
END NETS

END DESIGN
