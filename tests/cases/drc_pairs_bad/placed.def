VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
ROW ROW_0 asap7sc7p5t 5400 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5400 5670 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_spare\[0\].u_island.g_hold.u_hold HB1xp67_ASAP7_75t_L + FIXED ( 10044 5400 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 10260 5400 ) N ;
    - u_spare\[0\].u_island.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 10314 5400 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 10476 5400 ) N ;
    - u_spare\[0\].u_island.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 10530 5400 ) N ;
    - tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 20034 5670 ) FS ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 20196 5670 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 20358 5670 ) FS ;
END COMPONENTS
END DESIGN
