# Bad case of the utilization check: two rows of 40 sites (2.16 x 0.54 um
# core) holding 0.80 um2 of cells and taps, 68.8% of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_subc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
END COMPONENTS
END DESIGN
