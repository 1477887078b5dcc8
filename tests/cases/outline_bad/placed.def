VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 193590 129060 ) ;
ROW ROW_0 asap7sc7p5t 5400 5400 N DO 2780 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t 5400 123390 FS DO 3385 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_cap0.u_macro fakeram_256x64 + FIXED ( 10368 79920 ) FN ;
    - u_cap1.u_macro fakeram_256x64 + FIXED ( 10368 36720 ) FN ;
    - u_corr.u_macro fakeram_256x64 + FIXED ( 55350 5400 ) FS ;
    - u_cpl0.u_macro fakeram_256x128 + FIXED ( 74034 10800 ) S ;
    - u_cpl1.u_macro fakeram_256x128 + FIXED ( 102762 5400 ) N ;
    - u_ws.u_macro fakeram7_128x64 + FIXED ( 160002 5400 ) S ;
    - probe_inside BUFx2_ASAP7_75t_L + PLACED ( 180036 36450 ) N ;
    - probe_outside BUFx2_ASAP7_75t_L + PLACED ( 180036 38070 ) N ;
    - u_spare\[0\].u_island.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 100008 60210 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 60000 50 ) N ;
END PINS
NETS 1 ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
