# ==============================================================================
# placed.def: a placed floorplan that breaks every target
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 60000 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- u_depth_0 fakeram7_64x256 + FIXED ( 2000 100000 ) W ;
- u_depth_1 fakeram7_64x256 + FIXED ( 40000 100000 ) N ;
- u_record_0 fakeram_256x128 + FIXED ( 2000 1000 ) N ;
- u_record_1 fakeram_256x128 + FIXED ( 20000 10000 ) FN ;
- u_record_2 fakeram_256x128 + FIXED ( 37000 10000 ) N ;
- u_record_3 fakeram_256x128 + FIXED ( 55000 10000 ) N ;
- u_link_0 fakeram7_256x32 + FIXED ( 80000 10000 ) N ;
- u_link_1 fakeram7_256x32 + FIXED ( 88500 10000 ) N ;
- u_link_2 fakeram7_256x32 + FIXED ( 100000 10000 ) N ;
- u_link_3 fakeram7_256x32 + FIXED ( 110000 10000 ) N ;
- u_trans_0 fakeregfile_32x46 + FIXED ( 120000 60000 ) N ;
- u_trans_1 fakeregfile_32x46 + FIXED ( 130000 60000 ) N ;
- u_sp_valid_q SDFHx1_ASAP7_75t_L + PLACED ( 100000 60000 ) N ;
- u_bl_valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 60000 ) N ;
- u_slvt_buf BUFx2_ASAP7_75t_SL + PLACED ( 60000 60000 ) N ;
END COMPONENTS
PINS 5 ;
- sp_valid + NET sp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 70000 ) N ;
- bl_valid + NET bl_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M9 ( -20 -20 ) ( 20 20 ) + PLACED ( 75000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
- sp_valid ( PIN sp_valid ) ( u_sp_valid_q D ) ;
- bl_valid ( PIN bl_valid ) ( u_bl_valid_q QN ) ;
- core_clk ( PIN core_clk ) ( u_sp_valid_q CLK ) ( u_bl_valid_q CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- slvt_in ( u_slvt_buf A ) ;
END NETS
END DESIGN
