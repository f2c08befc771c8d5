# ==============================================================
# tied_enable.def
# CLK_CORE flops behind a gate with its enable tied high
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anchovy_wlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 8 ;
    - u_capture_gate.u_icg ICGx2_ASAP7_75t_L ;
    - u_link_gate.u_icg ICGx2_ASAP7_75t_L ;
    - u_link_gate.u_icg_tie TIEHIx1_ASAP7_75t_L ;
    - u_link_tx.credits_q\[0\] SDFHx1_ASAP7_75t_R ;
    - u_link_tx.credits_q\[1\] SDFHx1_ASAP7_75t_R ;
    - u_link_tx.grants_q\[0\] SDFHx1_ASAP7_75t_R ;
    - u_rx_dispatch.pair_valid SDFHx1_ASAP7_75t_R ;
    - u_capture.record\[0\] SDFHx1_ASAP7_75t_R ;
END COMPONENTS

PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_link_gate.u_icg CLK ) ( u_capture_gate.u_icg CLK ) + USE CLOCK ;
    - capture_clock ( u_capture_gate.u_icg GCLK ) ( u_capture.record\[0\] CLK ) + USE CLOCK ;
    - link_clock ( u_link_gate.u_icg GCLK ) ( u_link_tx.credits_q\[0\] CLK ) ( u_link_tx.credits_q\[1\] CLK )
      ( u_link_tx.grants_q\[0\] CLK ) ( u_rx_dispatch.pair_valid CLK ) + USE CLOCK ;
    - link_enable ( u_link_gate.u_icg_tie H ) ( u_link_gate.u_icg ENA ) + USE SIGNAL ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) ( u_capture_gate.u_icg ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_link_gate.u_icg SE ) ( u_capture_gate.u_icg SE ) + USE SIGNAL ;
END NETS

END DESIGN
