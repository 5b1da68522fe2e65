VERSION 5.8 ;
DESIGN rtmr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1998 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 37 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- state SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- invert INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 702 0 ) N ;
- mystery_7 BUFx2_ASAP7_75t_R + PLACED ( 918 0 ) N ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- fill1 FILLERxp5_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
END COMPONENTS
END DESIGN
