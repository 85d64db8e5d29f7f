VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 248400 0 ) ( 248400 124200 ) ( 124200 124200 ) ( 124200 248400 ) ( 0 248400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4508 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_entry.u_store_bank0.u_macro fakeram_256x128 + FIXED ( 5616 157920 ) FN ;
- u_entry.u_store_bank1.u_macro fakeram_256x128 + FIXED ( 33136 157920 ) S ;
- u_group.u_table_bank0.u_macro fakeram_256x64 + FIXED ( 143856 75600 ) FN ;
- u_group.u_table_bank1.u_macro fakeram_256x64 + FIXED ( 167488 75600 ) N ;
- u_port.request SDFHx1_ASAP7_75t_L + PLACED ( 60000 60000 ) N ;
- u_reg_bridge.u_request_sync.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 61080 60000 ) N ;
END COMPONENTS
PINS 6 ;
- aw_valid + NET aw_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -120 -12 ) ( 120 12 )
    + FIXED ( 120 150012 ) N ;
- pi_valid + NET pi_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -120 -12 ) ( 120 12 )
    + FIXED ( 120 160012 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + FIXED ( 100012 120 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + FIXED ( 90012 120 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + FIXED ( 91012 120 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + FIXED ( 92012 120 ) N ;
END PINS
NETS 6 ;
- aw_valid ( PIN aw_valid ) + USE SIGNAL ;
- pi_valid ( PIN pi_valid ) + USE SIGNAL ;
- clk ( PIN clk ) ( u_port.request CLK ) ( u_reg_bridge.u_request_sync.stage1 CLK ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_port.request SE ) ( u_reg_bridge.u_request_sync.stage1 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_port.request SI ) + USE SIGNAL ;
- request_q ( u_port.request QN ) ( u_reg_bridge.u_request_sync.stage1 SI ) + USE SIGNAL ;
- scan_out[0] ( u_reg_bridge.u_request_sync.stage1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
