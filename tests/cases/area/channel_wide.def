# Hand-made top for the channel check: partitions 14 um apart with no rows between them
# Expected: FAIL: plain channel of 14.00 um between u_port1 and u_port0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 160000 ) ;
ROW ROW_0 channel_case_site 0 0 N DO 220 BY 1 STEP 1000 0 ;
ROW ROW_1 channel_case_site 0 10000 N DO 220 BY 1 STEP 1000 0 ;
ROW ROW_2 channel_case_site 0 20000 N DO 220 BY 1 STEP 1000 0 ;
ROW ROW_3 channel_case_site 72000 30000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_4 channel_case_site 156000 30000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_5 channel_case_site 72000 40000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_6 channel_case_site 156000 40000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_7 channel_case_site 72000 50000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_8 channel_case_site 156000 50000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_9 channel_case_site 72000 60000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_10 channel_case_site 156000 60000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_11 channel_case_site 72000 70000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_12 channel_case_site 156000 70000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_13 channel_case_site 72000 80000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_14 channel_case_site 156000 80000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_15 channel_case_site 72000 90000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_16 channel_case_site 156000 90000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_17 channel_case_site 72000 100000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_18 channel_case_site 156000 100000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_19 channel_case_site 72000 110000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_20 channel_case_site 156000 110000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_21 channel_case_site 72000 120000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_22 channel_case_site 156000 120000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_23 channel_case_site 72000 130000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_24 channel_case_site 156000 130000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_25 channel_case_site 72000 140000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_26 channel_case_site 156000 140000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_27 channel_case_site 72000 150000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_28 channel_case_site 156000 150000 N DO 64 BY 1 STEP 1000 0 ;
ROW ROW_29 channel_case_site 110000 130000 N DO 46 BY 1 STEP 1000 0 ;
ROW ROW_30 channel_case_site 110000 140000 N DO 46 BY 1 STEP 1000 0 ;
ROW ROW_31 channel_case_site 110000 150000 N DO 46 BY 1 STEP 1000 0 ;
COMPONENTS 4 ;
  - u_port0 channel_case_partition + FIXED ( 10000 100000 ) N ;
  - u_port1 channel_case_partition + FIXED ( 10000 36000 ) N ;
  - u_bank0.u_ram channel_case_bank + FIXED ( 110000 30000 ) N ;
  - u_bank1.u_ram channel_case_bank + FIXED ( 134000 30000 ) N ;
END COMPONENTS
END DESIGN
