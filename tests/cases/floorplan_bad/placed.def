VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212220 141480 ) ;
ROW ROW_0 asap7sc7p5t 5400 5400 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5400 100440 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - u_cap0.u_macro fakeram_256x64 + FIXED ( 10368 93960 ) FN ;
    - u_cap1.u_macro fakeram_256x64 + FIXED ( 10368 49950 ) FN ;
    - u_corr.u_macro fakeram_256x64 + FIXED ( 30000 5940 ) FN ;
    - u_cpl0.u_macro fakeram_256x128 + FIXED ( 83376 5400 ) N ;
    - u_cpl1.u_macro fakeram_256x128 + FIXED ( 110000 5400 ) FS ;
    - u_ws.u_macro fakeram7_128x64 + FIXED ( 180000 40000 ) S ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 40014 100440 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 42012 100440 ) FS ;
    - flop_c SDFHx1_ASAP7_75t_SL + PLACED ( 44010 100440 ) FS ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 46008 100440 ) FS ;
    - stray BUFx2_ASAP7_75t_SL + PLACED ( 190026 10260 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 59994 100440 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 60102 100440 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 60210 100440 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 60318 100440 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 60426 100440 ) FS ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 60534 100440 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 60642 100440 ) FS ;
    - decap_1 DECAPx1_ASAP7_75t_L + PLACED ( 60858 100440 ) FS ;
    - u_spare\[0\].u_island.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 150066 100440 ) FS ;
    - u_spare\[0\].u_island.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 150282 100440 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -50 ) ( 16 50 ) + PLACED ( 60000 141430 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 212170 100000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 190000 50 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 12000 50 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 13000 50 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -100 -100 ) ( 100 100 ) + FIXED ( 100000 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -100 -100 ) ( 100 100 ) + FIXED ( 102000 1000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M3 36 + SHAPE STRIPE ( 150000 10000 ) ( 150000 120000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 170000 5400 ) ( 206820 5400 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( stray A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_ab ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_bc ( flop_b QN ) ( flop_c SI ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_c QN ) ( stray Y ) + USE SIGNAL ;
END NETS
END DESIGN
