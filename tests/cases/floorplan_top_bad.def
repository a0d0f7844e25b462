# ============================================================================
# floorplan_top_bad.def : top floorplan that breaks the floorplan rules
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN regbank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 393984 105300 ) ;
ROW ROW_0 asap7sc7p5t 0 97740 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 98010 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 98280 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 98550 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 98820 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 99090 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 99360 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 99630 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 99900 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 100170 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 100440 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 100710 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 100980 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 101250 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 101520 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 101790 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 102060 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 102330 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 102600 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 102870 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 103140 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 103410 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 103680 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 103950 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 104220 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 104490 FS DO 7296 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 104760 N DO 7296 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 105030 FS DO 7296 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_decoder regbank_decoder + FIXED ( 0 0 ) N ;
- u_slice0 regbank_slice + FIXED ( 41904 0 ) N ;
- u_slice1 regbank_slice + FIXED ( 124848 0 ) FS ;
- u_slice2 regbank_slice + FIXED ( 214608 0 ) N ;
- u_slice3 regbank_slice + FIXED ( 297552 0 ) N ;
- stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 120000 50220 ) N ;
- strip_buffer BUFx2_ASAP7_75t_L + PLACED ( 200016 100170 ) N ;
END COMPONENTS
PINS 12 ;
- issue_valid + NET issue_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 200 )
    + PLACED ( 0 3000 ) E ;
- quad0_operand0[0] + NET quad0_operand0[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 200 )
    + PLACED ( 60000 0 ) N ;
- return_valid + NET return_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 380000 105300 ) S ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 100032 105300 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 150000 105300 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 160000 105300 ) S ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 150960 105300 ) S ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 160960 105300 ) S ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 151920 105300 ) S ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 161920 105300 ) S ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 152880 105300 ) S ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 162880 105300 ) S ;
END PINS
NETS 0 ;
END NETS
END DESIGN
