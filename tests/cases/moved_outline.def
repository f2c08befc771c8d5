# ==============================================================
# moved_outline.def
# Bank floorplan on an outline one site narrower
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anchovy_wlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 306072 193050 ) ;

ROW CORE_BOTTOM asap7sc7p5t 2160 2160 N DO 5588 BY 1 STEP 54 0 ;
ROW CORE_TOP asap7sc7p5t 2160 190620 FS DO 5588 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
    - u_hold_buffer.u_macro.u_ram fakeram7_64x256 + FIXED ( 260662 132096 ) N ;
    - u_log_store.g_bank\[0\].u_bank.u_ram fakeram7_256x256 + FIXED ( 50160 106848 ) FN ;
    - u_log_store.g_bank\[1\].u_bank.u_ram fakeram7_256x256 + FIXED ( 107410 106848 ) N ;
    - u_log_store.g_bank\[2\].u_bank.u_ram fakeram7_256x256 + FIXED ( 50160 2184 ) S ;
    - u_log_store.g_bank\[3\].u_bank.u_ram fakeram7_256x256 + FIXED ( 107410 2184 ) FS ;
    - u_log_store.g_bank\[4\].u_bank.u_ram fakeram7_256x256 + FIXED ( 143660 106848 ) FN ;
    - u_log_store.g_bank\[5\].u_bank.u_ram fakeram7_256x256 + FIXED ( 200910 106848 ) N ;
    - u_log_store.g_bank\[6\].u_bank.u_ram fakeram7_256x256 + FIXED ( 143660 2184 ) S ;
    - u_log_store.g_bank\[7\].u_bank.u_ram fakeram7_256x256 + FIXED ( 200910 2184 ) FS ;
END COMPONENTS

END DESIGN
