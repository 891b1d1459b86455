VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25000 20000 ) ;
ROW ROW_0 coreSite 2000 2000 N DO 21 BY 1 STEP 1000 0 ;
ROW ROW_1 coreSite 2000 3000 FS DO 21 BY 1 STEP 1000 0 ;
ROW ROW_2 coreSite 2000 4000 N DO 21 BY 1 STEP 1000 0 ;
ROW ROW_3 coreSite 2000 5000 FS DO 21 BY 1 STEP 1000 0 ;
ROW ROW_4 coreSite 2000 6000 N DO 21 BY 1 STEP 1000 0 ;
ROW ROW_5 coreSite 2000 7000 FS DO 21 BY 1 STEP 1000 0 ;
ROW ROW_6 coreSite 2000 8000 N DO 21 BY 1 STEP 1000 0 ;
ROW ROW_7 coreSite 2000 9000 FS DO 21 BY 1 STEP 1000 0 ;
ROW ROW_8 coreSite 2000 10000 N DO 21 BY 1 STEP 1000 0 ;
ROW ROW_9 coreSite 2000 11000 FS DO 21 BY 1 STEP 1000 0 ;
ROW ROW_10 coreSite 2000 12000 N DO 21 BY 1 STEP 1000 0 ;
ROW ROW_11 coreSite 2000 13000 FS DO 21 BY 1 STEP 1000 0 ;
ROW ROW_12 coreSite 2000 14000 N DO 21 BY 1 STEP 1000 0 ;
ROW ROW_13 coreSite 2000 15000 FS DO 21 BY 1 STEP 1000 0 ;
ROW ROW_14 coreSite 2000 16000 N DO 21 BY 1 STEP 1000 0 ;
END DESIGN
