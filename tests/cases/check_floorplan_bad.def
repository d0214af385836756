# ###########################################################################
# check_floorplan_bad.def  Floorplan that breaks every placement target
# ###########################################################################
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fortore_hmm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 180000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 3200 BY 1 STEP 54 0 ;

COMPONENTS 17 ;
  - u_core.u_banks.key_a0.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
  - u_core.u_banks.result_a0.u_macro fakeram7_256x32 + FIXED ( 19160 2160 ) N ;
  - u_core.u_banks.key_a1.u_macro fakeram_256x64 + FIXED ( 28160 2160 ) N ;
  - u_core.u_banks.result_a1.u_macro fakeram7_256x32 + FIXED ( 45160 2160 ) N ;
  - u_core.u_banks.key_a2.u_macro fakeram_256x64 + FIXED ( 54160 2160 ) N ;
  - u_core.u_banks.result_a2.u_macro fakeram7_256x32 + FIXED ( 71160 2160 ) N ;
  - u_core.u_banks.key_a3.u_macro fakeram_256x64 + FIXED ( 80160 2160 ) N ;
  - u_core.u_banks.result_a3.u_macro fakeram7_256x32 + FIXED ( 97160 2160 ) N ;
  - u_core.u_banks.key_b0.u_macro fakeram_256x64 + FIXED ( 106160 2160 ) N ;
  - u_core.u_banks.result_b0.u_macro fakeram7_256x32 + FIXED ( 123160 2160 ) N ;
  - u_core.u_banks.key_b1.u_macro fakeram_256x64 + FIXED ( 132160 2160 ) N ;
  - u_core.u_banks.result_b1.u_macro fakeram7_256x32 + FIXED ( 149160 2160 ) N ;
  - u_core.u_banks.key_b2.u_macro fakeram_256x64 + FIXED ( 158160 2160 ) N ;
  - u_core.u_banks.result_b2.u_macro fakeram7_256x32 + FIXED ( 175160 2160 ) N ;
  - u_core.u_banks.key_b3.u_macro fakeram_256x64 + FIXED ( 184160 2160 ) N ;
  - u_core.u_banks.result_b3.u_macro fakeram7_256x32 + FIXED ( 201160 2160 ) N ;
  - u_input.beat_reg_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 10000 2160 ) N ;
END COMPONENTS

PINS 4 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 90000 ) N ;
  - hdr_in_valid + NET hdr_in_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 180000 ) N ;
  - res_out_valid + NET res_out_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 180000 90000 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 0 ) N ;
END PINS

NETS 4 ;
  - clk_core ( PIN clk_core ) ;
  - hdr_in_valid ( PIN hdr_in_valid ) ;
  - res_out_valid ( PIN res_out_valid ) ;
  - scan_en ( PIN scan_en ) ;
END NETS

END DESIGN
