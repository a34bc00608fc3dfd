# Production layout of the small case with six faults: four changes of eleven instances, c3 moved 6 um and
# the added hold1 legalized 7 um from its place, the SRAM moved, the rail shortened, three SLVT cells and a
# hold buffer over a tenth of the cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 13 ;
    - u_ram.u_macro fakeram7_64x256 + FIXED ( 1000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 40000 30240 ) N ;
    - c0 INVx1_ASAP7_75t_SL + PLACED ( 40270 30240 ) N ;
    - c1 INVx2_ASAP7_75t_SL + PLACED ( 40540 30240 ) N ;
    - c2 INVx1_ASAP7_75t_SL + PLACED ( 40810 30240 ) N ;
    - c3 INVx1_ASAP7_75t_R + PLACED ( 47080 30240 ) N ;
    - c4 INVx1_ASAP7_75t_R + PLACED ( 41350 30240 ) N ;
    - c5 INVx1_ASAP7_75t_R + PLACED ( 41620 30240 ) N ;
    - c6 INVx1_ASAP7_75t_R + PLACED ( 41890 30240 ) N ;
    - c7 INVx1_ASAP7_75t_R + PLACED ( 42160 30240 ) N ;
    - c8 INVx1_ASAP7_75t_R + PLACED ( 42430 30240 ) N ;
    - c9 INVx1_ASAP7_75t_R + PLACED ( 42700 30240 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 43000 30240 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 40000 30240 ) ( 58000 30240 ) ;
END SPECIALNETS
END DESIGN
