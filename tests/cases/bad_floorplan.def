VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kahala_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 116000 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_bank_0/u_sram_lo/u_macro fakeram_256x128 + FIXED ( 10000 20000 ) N ;
- u_bank_0/u_sram_hi/u_macro fakeram_256x128 + FIXED ( 29000 20000 ) FN ;
- u_bank_0/count_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 27000 40000 ) N ;
END COMPONENTS
PINS 4 ;
- host_tdata[0] + NET host_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 0 ) N ;
- rail_desc_valid[0] + NET rail_desc_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 120000 ) S ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M8 ( -40 0 ) ( 40 200 ) + PLACED ( 120000 60000 ) W ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 60000 ) E ;
END PINS
NETS 4 ;
- host_tdata[0] ( PIN host_tdata[0] ) + USE SIGNAL ;
- rail_desc_valid[0] ( PIN rail_desc_valid[0] ) + USE SIGNAL ;
- core_clk ( PIN core_clk ) ( u_bank_0/count_q_reg CLK ) + USE CLOCK ;
- scan_in[0] ( PIN scan_in[0] ) ( u_bank_0/count_q_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
