# ==============================================================
# held_macro_pin.def
# Three hold buffers, one on a macro write pin
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anchovy_wlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;

COMPONENTS 8 ;
    - u_hold_buffer.u_macro.u_ram fakeram7_64x256 + FIXED ( 2000 2000 ) N ;
    - u_hold_buffer.arrival\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
    - u_hold_buffer.arrival\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40000 2430 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 38000 2160 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 38000 2430 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 38500 2430 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 36000 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 36108 2160 ) N ;
END COMPONENTS

PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - s_axi_wdata[0] + NET s_axi_wdata[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_hold_buffer.u_macro.u_ram clk )
      ( u_hold_buffer.arrival\[0\]$_DFF_P_ CLK ) ( u_hold_buffer.arrival\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - s_axi_wdata\[0\] ( PIN s_axi_wdata[0] ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( u_hold_buffer.u_macro.u_ram wd_in\[0\] ) + USE SIGNAL
      + ROUTED M2 ( 38100 2295 ) ( 20000 * ) ;
    - net2 ( u_hold_buffer.u_macro.u_ram rd_out\[0\] ) ( hold2 A ) + USE SIGNAL ;
    - net3 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - net4 ( hold3 Y ) ( u_hold_buffer.arrival\[1\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS

END DESIGN
