VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hxe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 13986 9990 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 259 BY 1 STEP 54 0 ;
COMPONENTS 236 ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - chain0_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 4050 0 ) N ;
    - chain0_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - chain0_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 6750 0 ) N ;
    - chain0_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 8100 0 ) N ;
    - chain0_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 9450 0 ) N ;
    - chain0_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - chain0_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 12150 0 ) N ;
    - chain0_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - chain0_flop11 SDFHx1_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
    - chain0_flop12 SDFHx1_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
    - chain0_flop13 SDFHx1_ASAP7_75t_R + PLACED ( 4050 270 ) N ;
    - chain0_flop14 SDFHx1_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
    - chain0_flop15 SDFHx1_ASAP7_75t_R + PLACED ( 6750 270 ) N ;
    - chain0_flop16 SDFHx1_ASAP7_75t_R + PLACED ( 8100 270 ) N ;
    - chain0_flop17 SDFHx1_ASAP7_75t_R + PLACED ( 9450 270 ) N ;
    - chain0_flop18 SDFHx1_ASAP7_75t_R + PLACED ( 10800 270 ) N ;
    - chain0_flop19 SDFHx1_ASAP7_75t_R + PLACED ( 12150 270 ) N ;
    - chain0_flop20 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - chain0_flop21 SDFHx1_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
    - chain0_flop22 SDFHx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - chain0_flop23 SDFHx1_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
    - chain0_flop24 SDFHx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - chain0_flop25 SDFHx1_ASAP7_75t_R + PLACED ( 6750 540 ) N ;
    - chain0_flop26 SDFHx1_ASAP7_75t_R + PLACED ( 8100 540 ) N ;
    - chain0_flop27 SDFHx1_ASAP7_75t_R + PLACED ( 9450 540 ) N ;
    - chain0_flop28 SDFHx1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - chain0_flop29 SDFHx1_ASAP7_75t_R + PLACED ( 12150 540 ) N ;
    - chain0_flop30 SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - chain0_flop31 SDFHx1_ASAP7_75t_R + PLACED ( 1350 810 ) N ;
    - chain0_flop32 SDFHx1_ASAP7_75t_R + PLACED ( 2700 810 ) N ;
    - chain0_flop33 SDFHx1_ASAP7_75t_R + PLACED ( 4050 810 ) N ;
    - chain0_flop34 SDFHx1_ASAP7_75t_R + PLACED ( 5400 810 ) N ;
    - chain0_flop35 SDFHx1_ASAP7_75t_R + PLACED ( 6750 810 ) N ;
    - chain0_flop36 SDFHx1_ASAP7_75t_R + PLACED ( 8100 810 ) N ;
    - chain0_flop37 SDFHx1_ASAP7_75t_R + PLACED ( 9450 810 ) N ;
    - chain0_flop38 SDFHx1_ASAP7_75t_R + PLACED ( 10800 810 ) N ;
    - chain0_flop39 SDFHx1_ASAP7_75t_R + PLACED ( 12150 810 ) N ;
    - chain0_flop40 SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - chain0_flop41 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - chain0_flop42 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - chain0_flop43 SDFHx1_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
    - chain0_flop44 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - chain0_flop45 SDFHx1_ASAP7_75t_R + PLACED ( 6750 1080 ) N ;
    - chain0_flop46 SDFHx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - chain0_flop47 SDFHx1_ASAP7_75t_R + PLACED ( 9450 1080 ) N ;
    - chain0_flop48 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - chain0_flop49 SDFHx1_ASAP7_75t_R + PLACED ( 12150 1080 ) N ;
    - chain0_flop50 SDFHx1_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - chain0_flop51 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1350 ) N ;
    - chain0_flop52 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - chain0_flop53 SDFHx1_ASAP7_75t_R + PLACED ( 4050 1350 ) N ;
    - chain0_flop54 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - chain0_flop55 SDFHx1_ASAP7_75t_R + PLACED ( 6750 1350 ) N ;
    - chain0_flop56 SDFHx1_ASAP7_75t_R + PLACED ( 8100 1350 ) N ;
    - chain0_flop57 SDFHx1_ASAP7_75t_R + PLACED ( 9450 1350 ) N ;
    - chain0_flop58 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 12150 1350 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - chain1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1620 ) N ;
    - chain1_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - chain1_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 4050 1620 ) N ;
    - chain1_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - chain1_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 6750 1620 ) N ;
    - chain1_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 8100 1620 ) N ;
    - chain1_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 9450 1620 ) N ;
    - chain1_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
    - chain1_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 12150 1620 ) N ;
    - chain1_flop11 SDFHx1_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - chain1_flop12 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1890 ) N ;
    - chain1_flop13 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1890 ) N ;
    - chain1_flop14 SDFHx1_ASAP7_75t_R + PLACED ( 4050 1890 ) N ;
    - chain1_flop15 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
    - chain1_flop16 SDFHx1_ASAP7_75t_R + PLACED ( 6750 1890 ) N ;
    - chain1_flop17 SDFHx1_ASAP7_75t_R + PLACED ( 8100 1890 ) N ;
    - chain1_flop18 SDFHx1_ASAP7_75t_R + PLACED ( 9450 1890 ) N ;
    - chain1_flop19 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1890 ) N ;
    - chain1_flop20 SDFHx1_ASAP7_75t_R + PLACED ( 12150 1890 ) N ;
    - chain1_flop21 SDFHx1_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - chain1_flop22 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2160 ) N ;
    - chain1_flop23 SDFHx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - chain1_flop24 SDFHx1_ASAP7_75t_R + PLACED ( 4050 2160 ) N ;
    - chain1_flop25 SDFHx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - chain1_flop26 SDFHx1_ASAP7_75t_R + PLACED ( 6750 2160 ) N ;
    - chain1_flop27 SDFHx1_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
    - chain1_flop28 SDFHx1_ASAP7_75t_R + PLACED ( 9450 2160 ) N ;
    - chain1_flop29 SDFHx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - chain1_flop30 SDFHx1_ASAP7_75t_R + PLACED ( 12150 2160 ) N ;
    - chain1_flop31 SDFHx1_ASAP7_75t_R + PLACED ( 0 2430 ) N ;
    - chain1_flop32 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2430 ) N ;
    - chain1_flop33 SDFHx1_ASAP7_75t_R + PLACED ( 2700 2430 ) N ;
    - chain1_flop34 SDFHx1_ASAP7_75t_R + PLACED ( 4050 2430 ) N ;
    - chain1_flop35 SDFHx1_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - chain1_flop36 SDFHx1_ASAP7_75t_R + PLACED ( 6750 2430 ) N ;
    - chain1_flop37 SDFHx1_ASAP7_75t_R + PLACED ( 8100 2430 ) N ;
    - chain1_flop38 SDFHx1_ASAP7_75t_R + PLACED ( 9450 2430 ) N ;
    - chain1_flop39 SDFHx1_ASAP7_75t_R + PLACED ( 10800 2430 ) N ;
    - chain1_flop40 SDFHx1_ASAP7_75t_R + PLACED ( 12150 2430 ) N ;
    - chain1_flop41 SDFHx1_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
    - chain1_flop42 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2700 ) N ;
    - chain1_flop43 SDFHx1_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - chain1_flop44 SDFHx1_ASAP7_75t_R + PLACED ( 4050 2700 ) N ;
    - chain1_flop45 SDFHx1_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - chain1_flop46 SDFHx1_ASAP7_75t_R + PLACED ( 6750 2700 ) N ;
    - chain1_flop47 SDFHx1_ASAP7_75t_R + PLACED ( 8100 2700 ) N ;
    - chain1_flop48 SDFHx1_ASAP7_75t_R + PLACED ( 9450 2700 ) N ;
    - chain1_flop49 SDFHx1_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - chain1_flop50 SDFHx1_ASAP7_75t_R + PLACED ( 12150 2700 ) N ;
    - chain1_flop51 SDFHx1_ASAP7_75t_R + PLACED ( 0 2970 ) N ;
    - chain1_flop52 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2970 ) N ;
    - chain1_flop53 SDFHx1_ASAP7_75t_R + PLACED ( 2700 2970 ) N ;
    - chain1_flop54 SDFHx1_ASAP7_75t_R + PLACED ( 4050 2970 ) N ;
    - chain1_flop55 SDFHx1_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - chain1_flop56 SDFHx1_ASAP7_75t_R + PLACED ( 6750 2970 ) N ;
    - chain1_flop57 SDFHx1_ASAP7_75t_R + PLACED ( 8100 2970 ) N ;
    - chain1_flop58 SDFHx1_ASAP7_75t_R + PLACED ( 9450 2970 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 2970 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 12150 2970 ) N ;
    - chain2_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 0 3240 ) N ;
    - chain2_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 1350 3240 ) N ;
    - chain2_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 2700 3240 ) N ;
    - chain2_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 4050 3240 ) N ;
    - chain2_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - chain2_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 6750 3240 ) N ;
    - chain2_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 8100 3240 ) N ;
    - chain2_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 9450 3240 ) N ;
    - chain2_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
    - chain2_flop11 SDFHx1_ASAP7_75t_R + PLACED ( 12150 3240 ) N ;
    - chain2_flop12 SDFHx1_ASAP7_75t_R + PLACED ( 0 3510 ) N ;
    - chain2_flop13 SDFHx1_ASAP7_75t_R + PLACED ( 1350 3510 ) N ;
    - chain2_flop14 SDFHx1_ASAP7_75t_R + PLACED ( 2700 3510 ) N ;
    - chain2_flop15 SDFHx1_ASAP7_75t_R + PLACED ( 4050 3510 ) N ;
    - chain2_flop16 SDFHx1_ASAP7_75t_R + PLACED ( 5400 3510 ) N ;
    - chain2_flop17 SDFHx1_ASAP7_75t_R + PLACED ( 6750 3510 ) N ;
    - chain2_flop18 SDFHx1_ASAP7_75t_R + PLACED ( 8100 3510 ) N ;
    - chain2_flop19 SDFHx1_ASAP7_75t_R + PLACED ( 9450 3510 ) N ;
    - chain2_flop20 SDFHx1_ASAP7_75t_R + PLACED ( 10800 3510 ) N ;
    - chain2_flop21 SDFHx1_ASAP7_75t_R + PLACED ( 12150 3510 ) N ;
    - chain2_flop22 SDFHx1_ASAP7_75t_R + PLACED ( 0 3780 ) N ;
    - chain2_flop23 SDFHx1_ASAP7_75t_R + PLACED ( 1350 3780 ) N ;
    - chain2_flop24 SDFHx1_ASAP7_75t_R + PLACED ( 2700 3780 ) N ;
    - chain2_flop25 SDFHx1_ASAP7_75t_R + PLACED ( 4050 3780 ) N ;
    - chain2_flop26 SDFHx1_ASAP7_75t_R + PLACED ( 5400 3780 ) N ;
    - chain2_flop27 SDFHx1_ASAP7_75t_R + PLACED ( 6750 3780 ) N ;
    - chain2_flop28 SDFHx1_ASAP7_75t_R + PLACED ( 8100 3780 ) N ;
    - chain2_flop29 SDFHx1_ASAP7_75t_R + PLACED ( 9450 3780 ) N ;
    - chain2_flop30 SDFHx1_ASAP7_75t_R + PLACED ( 10800 3780 ) N ;
    - chain2_flop31 SDFHx1_ASAP7_75t_R + PLACED ( 12150 3780 ) N ;
    - chain2_flop32 SDFHx1_ASAP7_75t_R + PLACED ( 0 4050 ) N ;
    - chain2_flop33 SDFHx1_ASAP7_75t_R + PLACED ( 1350 4050 ) N ;
    - chain2_flop34 SDFHx1_ASAP7_75t_R + PLACED ( 2700 4050 ) N ;
    - chain2_flop35 SDFHx1_ASAP7_75t_R + PLACED ( 4050 4050 ) N ;
    - chain2_flop36 SDFHx1_ASAP7_75t_R + PLACED ( 5400 4050 ) N ;
    - chain2_flop37 SDFHx1_ASAP7_75t_R + PLACED ( 6750 4050 ) N ;
    - chain2_flop38 SDFHx1_ASAP7_75t_R + PLACED ( 8100 4050 ) N ;
    - chain2_flop39 SDFHx1_ASAP7_75t_R + PLACED ( 9450 4050 ) N ;
    - chain2_flop40 SDFHx1_ASAP7_75t_R + PLACED ( 10800 4050 ) N ;
    - chain2_flop41 SDFHx1_ASAP7_75t_R + PLACED ( 12150 4050 ) N ;
    - chain2_flop42 SDFHx1_ASAP7_75t_R + PLACED ( 0 4320 ) N ;
    - chain2_flop43 SDFHx1_ASAP7_75t_R + PLACED ( 1350 4320 ) N ;
    - chain2_flop44 SDFHx1_ASAP7_75t_R + PLACED ( 2700 4320 ) N ;
    - chain2_flop45 SDFHx1_ASAP7_75t_R + PLACED ( 4050 4320 ) N ;
    - chain2_flop46 SDFHx1_ASAP7_75t_R + PLACED ( 5400 4320 ) N ;
    - chain2_flop47 SDFHx1_ASAP7_75t_R + PLACED ( 6750 4320 ) N ;
    - chain2_flop48 SDFHx1_ASAP7_75t_R + PLACED ( 8100 4320 ) N ;
    - chain2_flop49 SDFHx1_ASAP7_75t_R + PLACED ( 9450 4320 ) N ;
    - chain2_flop50 SDFHx1_ASAP7_75t_R + PLACED ( 10800 4320 ) N ;
    - chain2_flop51 SDFHx1_ASAP7_75t_R + PLACED ( 12150 4320 ) N ;
    - chain2_flop52 SDFHx1_ASAP7_75t_R + PLACED ( 0 4590 ) N ;
    - chain2_flop53 SDFHx1_ASAP7_75t_R + PLACED ( 1350 4590 ) N ;
    - chain2_flop54 SDFHx1_ASAP7_75t_R + PLACED ( 2700 4590 ) N ;
    - chain2_flop55 SDFHx1_ASAP7_75t_R + PLACED ( 4050 4590 ) N ;
    - chain2_flop56 SDFHx1_ASAP7_75t_R + PLACED ( 5400 4590 ) N ;
    - chain2_flop57 SDFHx1_ASAP7_75t_R + PLACED ( 6750 4590 ) N ;
    - chain2_flop58 SDFHx1_ASAP7_75t_R + PLACED ( 8100 4590 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 9450 4590 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 10800 4590 ) N ;
    - chain3_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 12150 4590 ) N ;
    - chain3_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 0 4860 ) N ;
    - chain3_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 1350 4860 ) N ;
    - chain3_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 2700 4860 ) N ;
    - chain3_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 4050 4860 ) N ;
    - chain3_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 5400 4860 ) N ;
    - chain3_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 6750 4860 ) N ;
    - chain3_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 8100 4860 ) N ;
    - chain3_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 9450 4860 ) N ;
    - chain3_flop11 SDFHx1_ASAP7_75t_R + PLACED ( 10800 4860 ) N ;
    - chain3_flop12 SDFHx1_ASAP7_75t_R + PLACED ( 12150 4860 ) N ;
    - chain3_flop13 SDFHx1_ASAP7_75t_R + PLACED ( 0 5130 ) N ;
    - chain3_flop14 SDFHx1_ASAP7_75t_R + PLACED ( 1350 5130 ) N ;
    - chain3_flop15 SDFHx1_ASAP7_75t_R + PLACED ( 2700 5130 ) N ;
    - chain3_flop16 SDFHx1_ASAP7_75t_R + PLACED ( 4050 5130 ) N ;
    - chain3_flop17 SDFHx1_ASAP7_75t_R + PLACED ( 5400 5130 ) N ;
    - chain3_flop18 SDFHx1_ASAP7_75t_R + PLACED ( 6750 5130 ) N ;
    - chain3_flop19 SDFHx1_ASAP7_75t_R + PLACED ( 8100 5130 ) N ;
    - chain3_flop20 SDFHx1_ASAP7_75t_R + PLACED ( 9450 5130 ) N ;
    - chain3_flop21 SDFHx1_ASAP7_75t_R + PLACED ( 10800 5130 ) N ;
    - chain3_flop22 SDFHx1_ASAP7_75t_R + PLACED ( 12150 5130 ) N ;
    - chain3_flop23 SDFHx1_ASAP7_75t_R + PLACED ( 0 5400 ) N ;
    - chain3_flop24 SDFHx1_ASAP7_75t_R + PLACED ( 1350 5400 ) N ;
    - chain3_flop25 SDFHx1_ASAP7_75t_R + PLACED ( 2700 5400 ) N ;
    - chain3_flop26 SDFHx1_ASAP7_75t_R + PLACED ( 4050 5400 ) N ;
    - chain3_flop27 SDFHx1_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
    - chain3_flop28 SDFHx1_ASAP7_75t_R + PLACED ( 6750 5400 ) N ;
    - chain3_flop29 SDFHx1_ASAP7_75t_R + PLACED ( 8100 5400 ) N ;
    - chain3_flop30 SDFHx1_ASAP7_75t_R + PLACED ( 9450 5400 ) N ;
    - chain3_flop31 SDFHx1_ASAP7_75t_R + PLACED ( 10800 5400 ) N ;
    - chain3_flop32 SDFHx1_ASAP7_75t_R + PLACED ( 12150 5400 ) N ;
    - chain3_flop33 SDFHx1_ASAP7_75t_R + PLACED ( 0 5670 ) N ;
    - chain3_flop34 SDFHx1_ASAP7_75t_R + PLACED ( 1350 5670 ) N ;
    - chain3_flop35 SDFHx1_ASAP7_75t_R + PLACED ( 2700 5670 ) N ;
    - chain3_flop36 SDFHx1_ASAP7_75t_R + PLACED ( 4050 5670 ) N ;
    - chain3_flop37 SDFHx1_ASAP7_75t_R + PLACED ( 5400 5670 ) N ;
    - chain3_flop38 SDFHx1_ASAP7_75t_R + PLACED ( 6750 5670 ) N ;
    - chain3_flop39 SDFHx1_ASAP7_75t_R + PLACED ( 8100 5670 ) N ;
    - chain3_flop40 SDFHx1_ASAP7_75t_R + PLACED ( 9450 5670 ) N ;
    - chain3_flop41 SDFHx1_ASAP7_75t_R + PLACED ( 10800 5670 ) N ;
    - chain3_flop42 SDFHx1_ASAP7_75t_R + PLACED ( 12150 5670 ) N ;
    - chain3_flop43 SDFHx1_ASAP7_75t_R + PLACED ( 0 5940 ) N ;
    - chain3_flop44 SDFHx1_ASAP7_75t_R + PLACED ( 1350 5940 ) N ;
    - chain3_flop45 SDFHx1_ASAP7_75t_R + PLACED ( 2700 5940 ) N ;
    - chain3_flop46 SDFHx1_ASAP7_75t_R + PLACED ( 4050 5940 ) N ;
    - chain3_flop47 SDFHx1_ASAP7_75t_R + PLACED ( 5400 5940 ) N ;
    - chain3_flop48 SDFHx1_ASAP7_75t_R + PLACED ( 6750 5940 ) N ;
    - chain3_flop49 SDFHx1_ASAP7_75t_R + PLACED ( 8100 5940 ) N ;
    - chain3_flop50 SDFHx1_ASAP7_75t_R + PLACED ( 9450 5940 ) N ;
    - chain3_flop51 SDFHx1_ASAP7_75t_R + PLACED ( 10800 5940 ) N ;
    - chain3_flop52 SDFHx1_ASAP7_75t_R + PLACED ( 12150 5940 ) N ;
    - chain3_flop53 SDFHx1_ASAP7_75t_R + PLACED ( 0 6210 ) N ;
    - chain3_flop54 SDFHx1_ASAP7_75t_R + PLACED ( 1350 6210 ) N ;
    - chain3_flop55 SDFHx1_ASAP7_75t_R + PLACED ( 2700 6210 ) N ;
    - chain3_flop56 SDFHx1_ASAP7_75t_R + PLACED ( 4050 6210 ) N ;
    - chain3_flop57 SDFHx1_ASAP7_75t_R + PLACED ( 5400 6210 ) N ;
    - chain3_flop58 SDFHx1_ASAP7_75t_R + PLACED ( 6750 6210 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 1554 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 3108 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 4662 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 6216 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 7770 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 9324 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 10878 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 12432 0 ) N ;
END PINS
NETS 240 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) ;
    - chain0_link0 ( chain0_flop0 QN ) ( chain0_flop1 SI ) ;
    - chain0_link1 ( chain0_flop1 QN ) ( chain0_flop2 SI ) ;
    - chain0_link2 ( chain0_flop2 QN ) ( chain0_flop3 SI ) ;
    - chain0_link3 ( chain0_flop3 QN ) ( chain0_flop4 SI ) ;
    - chain0_link4 ( chain0_flop4 QN ) ( chain0_flop5 SI ) ;
    - chain0_link5 ( chain0_flop5 QN ) ( chain0_flop6 SI ) ;
    - chain0_link6 ( chain0_flop6 QN ) ( chain0_flop7 SI ) ;
    - chain0_link7 ( chain0_flop7 QN ) ( chain0_flop8 SI ) ;
    - chain0_link8 ( chain0_flop8 QN ) ( chain0_flop9 SI ) ;
    - chain0_link9 ( chain0_flop9 QN ) ( chain0_flop10 SI ) ;
    - chain0_link10 ( chain0_flop10 QN ) ( chain0_flop11 SI ) ;
    - chain0_link11 ( chain0_flop11 QN ) ( chain0_flop12 SI ) ;
    - chain0_link12 ( chain0_flop12 QN ) ( chain0_flop13 SI ) ;
    - chain0_link13 ( chain0_flop13 QN ) ( chain0_flop14 SI ) ;
    - chain0_link14 ( chain0_flop14 QN ) ( chain0_flop15 SI ) ;
    - chain0_link15 ( chain0_flop15 QN ) ( chain0_flop16 SI ) ;
    - chain0_link16 ( chain0_flop16 QN ) ( chain0_flop17 SI ) ;
    - chain0_link17 ( chain0_flop17 QN ) ( chain0_flop18 SI ) ;
    - chain0_link18 ( chain0_flop18 QN ) ( chain0_flop19 SI ) ;
    - chain0_link19 ( chain0_flop19 QN ) ( chain0_flop20 SI ) ;
    - chain0_link20 ( chain0_flop20 QN ) ( chain0_flop21 SI ) ;
    - chain0_link21 ( chain0_flop21 QN ) ( chain0_flop22 SI ) ;
    - chain0_link22 ( chain0_flop22 QN ) ( chain0_flop23 SI ) ;
    - chain0_link23 ( chain0_flop23 QN ) ( chain0_flop24 SI ) ;
    - chain0_link24 ( chain0_flop24 QN ) ( chain0_flop25 SI ) ;
    - chain0_link25 ( chain0_flop25 QN ) ( chain0_flop26 SI ) ;
    - chain0_link26 ( chain0_flop26 QN ) ( chain0_flop27 SI ) ;
    - chain0_link27 ( chain0_flop27 QN ) ( chain0_flop28 SI ) ;
    - chain0_link28 ( chain0_flop28 QN ) ( chain0_flop29 SI ) ;
    - chain0_link29 ( chain0_flop29 QN ) ( chain0_flop30 SI ) ;
    - chain0_link30 ( chain0_flop30 QN ) ( chain0_flop31 SI ) ;
    - chain0_link31 ( chain0_flop31 QN ) ( chain0_flop32 SI ) ;
    - chain0_link32 ( chain0_flop32 QN ) ( chain0_flop33 SI ) ;
    - chain0_link33 ( chain0_flop33 QN ) ( chain0_flop34 SI ) ;
    - chain0_link34 ( chain0_flop34 QN ) ( chain0_flop35 SI ) ;
    - chain0_link35 ( chain0_flop35 QN ) ( chain0_flop36 SI ) ;
    - chain0_link36 ( chain0_flop36 QN ) ( chain0_flop37 SI ) ;
    - chain0_link37 ( chain0_flop37 QN ) ( chain0_flop38 SI ) ;
    - chain0_link38 ( chain0_flop38 QN ) ( chain0_flop39 SI ) ;
    - chain0_link39 ( chain0_flop39 QN ) ( chain0_flop40 SI ) ;
    - chain0_link40 ( chain0_flop40 QN ) ( chain0_flop41 SI ) ;
    - chain0_link41 ( chain0_flop41 QN ) ( chain0_flop42 SI ) ;
    - chain0_link42 ( chain0_flop42 QN ) ( chain0_flop43 SI ) ;
    - chain0_link43 ( chain0_flop43 QN ) ( chain0_flop44 SI ) ;
    - chain0_link44 ( chain0_flop44 QN ) ( chain0_flop45 SI ) ;
    - chain0_link45 ( chain0_flop45 QN ) ( chain0_flop46 SI ) ;
    - chain0_link46 ( chain0_flop46 QN ) ( chain0_flop47 SI ) ;
    - chain0_link47 ( chain0_flop47 QN ) ( chain0_flop48 SI ) ;
    - chain0_link48 ( chain0_flop48 QN ) ( chain0_flop49 SI ) ;
    - chain0_link49 ( chain0_flop49 QN ) ( chain0_flop50 SI ) ;
    - chain0_link50 ( chain0_flop50 QN ) ( chain0_flop51 SI ) ;
    - chain0_link51 ( chain0_flop51 QN ) ( chain0_flop52 SI ) ;
    - chain0_link52 ( chain0_flop52 QN ) ( chain0_flop53 SI ) ;
    - chain0_link53 ( chain0_flop53 QN ) ( chain0_flop54 SI ) ;
    - chain0_link54 ( chain0_flop54 QN ) ( chain0_flop55 SI ) ;
    - chain0_link55 ( chain0_flop55 QN ) ( chain0_flop56 SI ) ;
    - chain0_link56 ( chain0_flop56 QN ) ( chain0_flop57 SI ) ;
    - chain0_link57 ( chain0_flop57 QN ) ( chain0_flop58 SI ) ;
    - scan_out[0] ( chain0_flop58 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) ;
    - chain1_link0 ( chain1_flop0 QN ) ( chain1_flop1 SI ) ;
    - chain1_link1 ( chain1_flop1 QN ) ( chain1_flop2 SI ) ;
    - chain1_link2 ( chain1_flop2 QN ) ( chain1_flop3 SI ) ;
    - chain1_link3 ( chain1_flop3 QN ) ( chain1_flop4 SI ) ;
    - chain1_link4 ( chain1_flop4 QN ) ( chain1_flop5 SI ) ;
    - chain1_link5 ( chain1_flop5 QN ) ( chain1_flop6 SI ) ;
    - chain1_link6 ( chain1_flop6 QN ) ( chain1_flop7 SI ) ;
    - chain1_link7 ( chain1_flop7 QN ) ( chain1_flop8 SI ) ;
    - chain1_link8 ( chain1_flop8 QN ) ( chain1_flop9 SI ) ;
    - chain1_link9 ( chain1_flop9 QN ) ( chain1_flop10 SI ) ;
    - chain1_link10 ( chain1_flop10 QN ) ( chain1_flop11 SI ) ;
    - chain1_link11 ( chain1_flop11 QN ) ( chain1_flop12 SI ) ;
    - chain1_link12 ( chain1_flop12 QN ) ( chain1_flop13 SI ) ;
    - chain1_link13 ( chain1_flop13 QN ) ( chain1_flop14 SI ) ;
    - chain1_link14 ( chain1_flop14 QN ) ( chain1_flop15 SI ) ;
    - chain1_link15 ( chain1_flop15 QN ) ( chain1_flop16 SI ) ;
    - chain1_link16 ( chain1_flop16 QN ) ( chain1_flop17 SI ) ;
    - chain1_link17 ( chain1_flop17 QN ) ( chain1_flop18 SI ) ;
    - chain1_link18 ( chain1_flop18 QN ) ( chain1_flop19 SI ) ;
    - chain1_link19 ( chain1_flop19 QN ) ( chain1_flop20 SI ) ;
    - chain1_link20 ( chain1_flop20 QN ) ( chain1_flop21 SI ) ;
    - chain1_link21 ( chain1_flop21 QN ) ( chain1_flop22 SI ) ;
    - chain1_link22 ( chain1_flop22 QN ) ( chain1_flop23 SI ) ;
    - chain1_link23 ( chain1_flop23 QN ) ( chain1_flop24 SI ) ;
    - chain1_link24 ( chain1_flop24 QN ) ( chain1_flop25 SI ) ;
    - chain1_link25 ( chain1_flop25 QN ) ( chain1_flop26 SI ) ;
    - chain1_link26 ( chain1_flop26 QN ) ( chain1_flop27 SI ) ;
    - chain1_link27 ( chain1_flop27 QN ) ( chain1_flop28 SI ) ;
    - chain1_link28 ( chain1_flop28 QN ) ( chain1_flop29 SI ) ;
    - chain1_link29 ( chain1_flop29 QN ) ( chain1_flop30 SI ) ;
    - chain1_link30 ( chain1_flop30 QN ) ( chain1_flop31 SI ) ;
    - chain1_link31 ( chain1_flop31 QN ) ( chain1_flop32 SI ) ;
    - chain1_link32 ( chain1_flop32 QN ) ( chain1_flop33 SI ) ;
    - chain1_link33 ( chain1_flop33 QN ) ( chain1_flop34 SI ) ;
    - chain1_link34 ( chain1_flop34 QN ) ( chain1_flop35 SI ) ;
    - chain1_link35 ( chain1_flop35 QN ) ( chain1_flop36 SI ) ;
    - chain1_link36 ( chain1_flop36 QN ) ( chain1_flop37 SI ) ;
    - chain1_link37 ( chain1_flop37 QN ) ( chain1_flop38 SI ) ;
    - chain1_link38 ( chain1_flop38 QN ) ( chain1_flop39 SI ) ;
    - chain1_link39 ( chain1_flop39 QN ) ( chain1_flop40 SI ) ;
    - chain1_link40 ( chain1_flop40 QN ) ( chain1_flop41 SI ) ;
    - chain1_link41 ( chain1_flop41 QN ) ( chain1_flop42 SI ) ;
    - chain1_link42 ( chain1_flop42 QN ) ( chain1_flop43 SI ) ;
    - chain1_link43 ( chain1_flop43 QN ) ( chain1_flop44 SI ) ;
    - chain1_link44 ( chain1_flop44 QN ) ( chain1_flop45 SI ) ;
    - chain1_link45 ( chain1_flop45 QN ) ( chain1_flop46 SI ) ;
    - chain1_link46 ( chain1_flop46 QN ) ( chain1_flop47 SI ) ;
    - chain1_link47 ( chain1_flop47 QN ) ( chain1_flop48 SI ) ;
    - chain1_link48 ( chain1_flop48 QN ) ( chain1_flop49 SI ) ;
    - chain1_link49 ( chain1_flop49 QN ) ( chain1_flop50 SI ) ;
    - chain1_link50 ( chain1_flop50 QN ) ( chain1_flop51 SI ) ;
    - chain1_link51 ( chain1_flop51 QN ) ( chain1_flop52 SI ) ;
    - chain1_link52 ( chain1_flop52 QN ) ( chain1_flop53 SI ) ;
    - chain1_link53 ( chain1_flop53 QN ) ( chain1_flop54 SI ) ;
    - chain1_link54 ( chain1_flop54 QN ) ( chain1_flop55 SI ) ;
    - chain1_link55 ( chain1_flop55 QN ) ( chain1_flop56 SI ) ;
    - chain1_link56 ( chain1_flop56 QN ) ( chain1_flop57 SI ) ;
    - chain1_link57 ( chain1_flop57 QN ) ( chain1_flop58 SI ) ;
    - scan_out[1] ( chain1_flop58 QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) ;
    - chain2_link0 ( chain2_flop0 QN ) ( chain2_flop1 SI ) ;
    - chain2_link1 ( chain2_flop1 QN ) ( chain2_flop2 SI ) ;
    - chain2_link2 ( chain2_flop2 QN ) ( chain2_flop3 SI ) ;
    - chain2_link3 ( chain2_flop3 QN ) ( chain2_flop4 SI ) ;
    - chain2_link4 ( chain2_flop4 QN ) ( chain2_flop5 SI ) ;
    - chain2_link5 ( chain2_flop5 QN ) ( chain2_flop6 SI ) ;
    - chain2_link6 ( chain2_flop6 QN ) ( chain2_flop7 SI ) ;
    - chain2_link7 ( chain2_flop7 QN ) ( chain2_flop8 SI ) ;
    - chain2_link8 ( chain2_flop8 QN ) ( chain2_flop9 SI ) ;
    - chain2_link9 ( chain2_flop9 QN ) ( chain2_flop10 SI ) ;
    - chain2_link10 ( chain2_flop10 QN ) ( chain2_flop11 SI ) ;
    - chain2_link11 ( chain2_flop11 QN ) ( chain2_flop12 SI ) ;
    - chain2_link12 ( chain2_flop12 QN ) ( chain2_flop13 SI ) ;
    - chain2_link13 ( chain2_flop13 QN ) ( chain2_flop14 SI ) ;
    - chain2_link14 ( chain2_flop14 QN ) ( chain2_flop15 SI ) ;
    - chain2_link15 ( chain2_flop15 QN ) ( chain2_flop16 SI ) ;
    - chain2_link16 ( chain2_flop16 QN ) ( chain2_flop17 SI ) ;
    - chain2_link17 ( chain2_flop17 QN ) ( chain2_flop18 SI ) ;
    - chain2_link18 ( chain2_flop18 QN ) ( chain2_flop19 SI ) ;
    - chain2_link19 ( chain2_flop19 QN ) ( chain2_flop20 SI ) ;
    - chain2_link20 ( chain2_flop20 QN ) ( chain2_flop21 SI ) ;
    - chain2_link21 ( chain2_flop21 QN ) ( chain2_flop22 SI ) ;
    - chain2_link22 ( chain2_flop22 QN ) ( chain2_flop23 SI ) ;
    - chain2_link23 ( chain2_flop23 QN ) ( chain2_flop24 SI ) ;
    - chain2_link24 ( chain2_flop24 QN ) ( chain2_flop25 SI ) ;
    - chain2_link25 ( chain2_flop25 QN ) ( chain2_flop26 SI ) ;
    - chain2_link26 ( chain2_flop26 QN ) ( chain2_flop27 SI ) ;
    - chain2_link27 ( chain2_flop27 QN ) ( chain2_flop28 SI ) ;
    - chain2_link28 ( chain2_flop28 QN ) ( chain2_flop29 SI ) ;
    - chain2_link29 ( chain2_flop29 QN ) ( chain2_flop30 SI ) ;
    - chain2_link30 ( chain2_flop30 QN ) ( chain2_flop31 SI ) ;
    - chain2_link31 ( chain2_flop31 QN ) ( chain2_flop32 SI ) ;
    - chain2_link32 ( chain2_flop32 QN ) ( chain2_flop33 SI ) ;
    - chain2_link33 ( chain2_flop33 QN ) ( chain2_flop34 SI ) ;
    - chain2_link34 ( chain2_flop34 QN ) ( chain2_flop35 SI ) ;
    - chain2_link35 ( chain2_flop35 QN ) ( chain2_flop36 SI ) ;
    - chain2_link36 ( chain2_flop36 QN ) ( chain2_flop37 SI ) ;
    - chain2_link37 ( chain2_flop37 QN ) ( chain2_flop38 SI ) ;
    - chain2_link38 ( chain2_flop38 QN ) ( chain2_flop39 SI ) ;
    - chain2_link39 ( chain2_flop39 QN ) ( chain2_flop40 SI ) ;
    - chain2_link40 ( chain2_flop40 QN ) ( chain2_flop41 SI ) ;
    - chain2_link41 ( chain2_flop41 QN ) ( chain2_flop42 SI ) ;
    - chain2_link42 ( chain2_flop42 QN ) ( chain2_flop43 SI ) ;
    - chain2_link43 ( chain2_flop43 QN ) ( chain2_flop44 SI ) ;
    - chain2_link44 ( chain2_flop44 QN ) ( chain2_flop45 SI ) ;
    - chain2_link45 ( chain2_flop45 QN ) ( chain2_flop46 SI ) ;
    - chain2_link46 ( chain2_flop46 QN ) ( chain2_flop47 SI ) ;
    - chain2_link47 ( chain2_flop47 QN ) ( chain2_flop48 SI ) ;
    - chain2_link48 ( chain2_flop48 QN ) ( chain2_flop49 SI ) ;
    - chain2_link49 ( chain2_flop49 QN ) ( chain2_flop50 SI ) ;
    - chain2_link50 ( chain2_flop50 QN ) ( chain2_flop51 SI ) ;
    - chain2_link51 ( chain2_flop51 QN ) ( chain2_flop52 SI ) ;
    - chain2_link52 ( chain2_flop52 QN ) ( chain2_flop53 SI ) ;
    - chain2_link53 ( chain2_flop53 QN ) ( chain2_flop54 SI ) ;
    - chain2_link54 ( chain2_flop54 QN ) ( chain2_flop55 SI ) ;
    - chain2_link55 ( chain2_flop55 QN ) ( chain2_flop56 SI ) ;
    - chain2_link56 ( chain2_flop56 QN ) ( chain2_flop57 SI ) ;
    - chain2_link57 ( chain2_flop57 QN ) ( chain2_flop58 SI ) ;
    - scan_out[2] ( chain2_flop58 QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) ;
    - chain3_link0 ( chain3_flop0 QN ) ( chain3_flop1 SI ) ;
    - chain3_link1 ( chain3_flop1 QN ) ( chain3_flop2 SI ) ;
    - chain3_link2 ( chain3_flop2 QN ) ( chain3_flop3 SI ) ;
    - chain3_link3 ( chain3_flop3 QN ) ( chain3_flop4 SI ) ;
    - chain3_link4 ( chain3_flop4 QN ) ( chain3_flop5 SI ) ;
    - chain3_link5 ( chain3_flop5 QN ) ( chain3_flop6 SI ) ;
    - chain3_link6 ( chain3_flop6 QN ) ( chain3_flop7 SI ) ;
    - chain3_link7 ( chain3_flop7 QN ) ( chain3_flop8 SI ) ;
    - chain3_link8 ( chain3_flop8 QN ) ( chain3_flop9 SI ) ;
    - chain3_link9 ( chain3_flop9 QN ) ( chain3_flop10 SI ) ;
    - chain3_link10 ( chain3_flop10 QN ) ( chain3_flop11 SI ) ;
    - chain3_link11 ( chain3_flop11 QN ) ( chain3_flop12 SI ) ;
    - chain3_link12 ( chain3_flop12 QN ) ( chain3_flop13 SI ) ;
    - chain3_link13 ( chain3_flop13 QN ) ( chain3_flop14 SI ) ;
    - chain3_link14 ( chain3_flop14 QN ) ( chain3_flop15 SI ) ;
    - chain3_link15 ( chain3_flop15 QN ) ( chain3_flop16 SI ) ;
    - chain3_link16 ( chain3_flop16 QN ) ( chain3_flop17 SI ) ;
    - chain3_link17 ( chain3_flop17 QN ) ( chain3_flop18 SI ) ;
    - chain3_link18 ( chain3_flop18 QN ) ( chain3_flop19 SI ) ;
    - chain3_link19 ( chain3_flop19 QN ) ( chain3_flop20 SI ) ;
    - chain3_link20 ( chain3_flop20 QN ) ( chain3_flop21 SI ) ;
    - chain3_link21 ( chain3_flop21 QN ) ( chain3_flop22 SI ) ;
    - chain3_link22 ( chain3_flop22 QN ) ( chain3_flop23 SI ) ;
    - chain3_link23 ( chain3_flop23 QN ) ( chain3_flop24 SI ) ;
    - chain3_link24 ( chain3_flop24 QN ) ( chain3_flop25 SI ) ;
    - chain3_link25 ( chain3_flop25 QN ) ( chain3_flop26 SI ) ;
    - chain3_link26 ( chain3_flop26 QN ) ( chain3_flop27 SI ) ;
    - chain3_link27 ( chain3_flop27 QN ) ( chain3_flop28 SI ) ;
    - chain3_link28 ( chain3_flop28 QN ) ( chain3_flop29 SI ) ;
    - chain3_link29 ( chain3_flop29 QN ) ( chain3_flop30 SI ) ;
    - chain3_link30 ( chain3_flop30 QN ) ( chain3_flop31 SI ) ;
    - chain3_link31 ( chain3_flop31 QN ) ( chain3_flop32 SI ) ;
    - chain3_link32 ( chain3_flop32 QN ) ( chain3_flop33 SI ) ;
    - chain3_link33 ( chain3_flop33 QN ) ( chain3_flop34 SI ) ;
    - chain3_link34 ( chain3_flop34 QN ) ( chain3_flop35 SI ) ;
    - chain3_link35 ( chain3_flop35 QN ) ( chain3_flop36 SI ) ;
    - chain3_link36 ( chain3_flop36 QN ) ( chain3_flop37 SI ) ;
    - chain3_link37 ( chain3_flop37 QN ) ( chain3_flop38 SI ) ;
    - chain3_link38 ( chain3_flop38 QN ) ( chain3_flop39 SI ) ;
    - chain3_link39 ( chain3_flop39 QN ) ( chain3_flop40 SI ) ;
    - chain3_link40 ( chain3_flop40 QN ) ( chain3_flop41 SI ) ;
    - chain3_link41 ( chain3_flop41 QN ) ( chain3_flop42 SI ) ;
    - chain3_link42 ( chain3_flop42 QN ) ( chain3_flop43 SI ) ;
    - chain3_link43 ( chain3_flop43 QN ) ( chain3_flop44 SI ) ;
    - chain3_link44 ( chain3_flop44 QN ) ( chain3_flop45 SI ) ;
    - chain3_link45 ( chain3_flop45 QN ) ( chain3_flop46 SI ) ;
    - chain3_link46 ( chain3_flop46 QN ) ( chain3_flop47 SI ) ;
    - chain3_link47 ( chain3_flop47 QN ) ( chain3_flop48 SI ) ;
    - chain3_link48 ( chain3_flop48 QN ) ( chain3_flop49 SI ) ;
    - chain3_link49 ( chain3_flop49 QN ) ( chain3_flop50 SI ) ;
    - chain3_link50 ( chain3_flop50 QN ) ( chain3_flop51 SI ) ;
    - chain3_link51 ( chain3_flop51 QN ) ( chain3_flop52 SI ) ;
    - chain3_link52 ( chain3_flop52 QN ) ( chain3_flop53 SI ) ;
    - chain3_link53 ( chain3_flop53 QN ) ( chain3_flop54 SI ) ;
    - chain3_link54 ( chain3_flop54 QN ) ( chain3_flop55 SI ) ;
    - chain3_link55 ( chain3_flop55 QN ) ( chain3_flop56 SI ) ;
    - chain3_link56 ( chain3_flop56 QN ) ( chain3_flop57 SI ) ;
    - chain3_link57 ( chain3_flop57 QN ) ( chain3_flop58 SI ) ;
    - scan_out[3] ( chain3_flop58 QN ) ( PIN scan_out[3] ) ;
END NETS
END DESIGN
