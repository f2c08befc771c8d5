# ==============================================================
# ungated_flops.def
# CLK_CORE with most flops outside any gate
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anchovy_wlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 7 ;
    - u_link_gate.u_icg ICGx2_ASAP7_75t_L ;
    - u_link_gate.u_icg_tie TIEHIx1_ASAP7_75t_L ;
    - u_link_tx.flit_q\[0\] SDFHx1_ASAP7_75t_R ;
    - u_link_tx.flit_q\[1\] SDFHx1_ASAP7_75t_R ;
    - u_capture.record\[0\] SDFHx1_ASAP7_75t_R ;
    - u_capture.record\[1\] SDFHx1_ASAP7_75t_R ;
    - u_capture.record\[2\] SDFHx1_ASAP7_75t_R ;
END COMPONENTS

PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_link_gate.u_icg CLK ) ( u_capture.record\[0\] CLK )
      ( u_capture.record\[1\] CLK ) ( u_capture.record\[2\] CLK ) + USE CLOCK ;
    - link_clock ( u_link_gate.u_icg GCLK ) ( u_link_tx.flit_q\[0\] CLK ) ( u_link_tx.flit_q\[1\] CLK ) + USE CLOCK ;
    - link_enable ( u_link_gate.u_icg_tie H ) ( u_link_gate.u_icg ENA ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_link_gate.u_icg SE ) + USE SIGNAL ;
END NETS

END DESIGN
