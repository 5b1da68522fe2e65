VERSION 5.8 ;
DESIGN rtmr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 160000 ) ;
COMPONENTS 8 ;
- u_lane0 rtmr_lane + FIXED ( 0 0 ) N ;
- u_lane1 rtmr_lane + FIXED ( 44000 0 ) N ;
- u_lane2 rtmr_lane + FIXED ( 88000 0 ) N ;
- u_lane3 rtmr_lane + FIXED ( 132000 0 ) N ;
- u_lane4 rtmr_lane + FIXED ( 184000 0 ) N ;
- u_lane5 rtmr_lane + FIXED ( 228000 0 ) N ;
- u_lane6 rtmr_lane + FIXED ( 272000 0 ) N ;
- u_lane7 rtmr_lane + FIXED ( 316000 0 ) N ;
END COMPONENTS
END DESIGN
