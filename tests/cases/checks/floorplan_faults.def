VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shawville_cpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 230000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4774 BY 1 STEP 54 0 ;
ROW ROW_842 asap7sc7p5t 1080 228420 N DO 4774 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- bank_0 fakeram7_256x256 + PLACED ( 40000 25000 ) FN ;
- bank_1 fakeram7_256x256 + PLACED ( 93250 25000 ) N ;
- bank_2 fakeram7_256x256 + PLACED ( 126500 25000 ) N ;
- bank_3 fakeram7_256x256 + PLACED ( 179750 25000 ) N ;
- bank_4 fakeram7_256x256 + PLACED ( 40000 119000 ) S ;
- bank_5 fakeram7_256x256 + PLACED ( 93250 119000 ) FS ;
- bank_6 fakeram7_256x256 + PLACED ( 126500 119000 ) S ;
- bank_7 fakeram7_256x256 + PLACED ( 179750 119000 ) FS ;
- near_sram BUFx2_ASAP7_75t_L + PLACED ( 38500 30240 ) N ;
- far_buffer BUFx2_ASAP7_75t_L + PLACED ( 10000 150120 ) N ;
- scan_head SDFHx1_ASAP7_75t_L + PLACED ( 5000 100170 ) N ;
- scan_tail SDFHx1_ASAP7_75t_L + PLACED ( 230000 100170 ) N ;
- scan_axi SDFHx1_ASAP7_75t_L + PLACED ( 5000 110160 ) N ;
END COMPONENTS
PINS 11 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 115008 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 116016 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 117024 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 118032 ) N ;
- dr_valid + NET dr_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 119040 ) N ;
- thru_in_data[0] + NET thru_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 60000 48 ) N ;
- thru_out_data[0] + NET thru_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 60096 229952 ) N ;
- spare_pin + NET spare_pin + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 120048 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 121056 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 122064 ) N ;
- eq_last + NET eq_last + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 13 ;
- clk ( PIN clk ) ( scan_head CLK ) ( scan_tail CLK ) ( scan_axi CLK ) ;
- scan_en ( PIN scan_en ) ( scan_head SE ) ( scan_tail SE ) ( scan_axi SE ) ( near_sram A ) ;
- scan_in[15] ( PIN scan_in[15] ) ( scan_axi SI ) ;
- scan_out[15] ( scan_axi QN ) ( PIN scan_out[15] ) ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_head SI ) ;
- chain_middle ( scan_head QN ) ( scan_tail SI ) ;
- scan_out[0] ( scan_tail QN ) ( PIN scan_out[0] ) ;
- high_wire ( near_sram Y ) ( far_buffer A )
  + ROUTED M8 ( 38700 30400 ) ( 38700 150200 ) ;
- dr_valid ( far_buffer Y ) ( PIN dr_valid ) ;
- thru_in_data[0] ( PIN thru_in_data[0] ) ;
- thru_out_data[0] ( PIN thru_out_data[0] ) ;
- spare_pin ( PIN spare_pin ) ;
- eq_last ( PIN eq_last ) ;
END NETS
END DESIGN
