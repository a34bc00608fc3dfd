# Slice stand-in over every design limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptw_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - inverter0 INVx1_ASAP7_75t_SL + PLACED ( 1404 0 ) FS ;
    - inverter1 INVx1_ASAP7_75t_SL + PLACED ( 1404 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2052 0 ) FS ;
END COMPONENTS
END DESIGN
