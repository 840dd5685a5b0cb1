VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shawville_cpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 250000 ) ;
COMPONENTS 29 ;
- clock_root BUFx4_ASAP7_75t_L + PLACED ( 12000 20250 ) N ;
- late_1 BUFx2_ASAP7_75t_L + PLACED ( 14000 20250 ) N ;
- late_2 BUFx2_ASAP7_75t_L + PLACED ( 16000 20250 ) N ;
- late_3 BUFx2_ASAP7_75t_L + PLACED ( 18000 20250 ) N ;
- late_4 BUFx2_ASAP7_75t_L + PLACED ( 20000 20250 ) N ;
- weak_driver BUFx2_ASAP7_75t_L + PLACED ( 12000 40500 ) N ;
- axi_root BUFx4_ASAP7_75t_L + PLACED ( 12000 60480 ) N ;
- u_extractor/in_reg SDFHx1_ASAP7_75t_L + PLACED ( 22000 20250 ) N ;
- u_extractor/ready_reg SDFHx1_ASAP7_75t_L + PLACED ( 10000 25110 ) N ;
- u_estimator/acc_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 14000 25110 ) N ;
- u_estimator/acc_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 18000 25110 ) N ;
- u_estimator/acc_sum XOR2x1_ASAP7_75t_L + PLACED ( 16000 29970 ) N ;
- u_core/bulk_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 29970 ) N ;
- u_core/bulk_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 10000 34830 ) N ;
- u_core/bulk_reg_2 SDFHx1_ASAP7_75t_L + PLACED ( 14000 34830 ) N ;
- u_core/bulk_reg_3 SDFHx1_ASAP7_75t_L + PLACED ( 18000 34830 ) N ;
- u_core/bulk_reg_4 SDFHx1_ASAP7_75t_L + PLACED ( 22000 34830 ) N ;
- u_core/bulk_reg_5 SDFHx1_ASAP7_75t_L + PLACED ( 22000 29970 ) N ;
- u_core/wide_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 30000 40500 ) N ;
- u_core/wide_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 60000 80460 ) N ;
- u_core/wide_reg_2 SDFHx1_ASAP7_75t_L + PLACED ( 90000 120420 ) N ;
- u_core/wide_reg_3 SDFHx1_ASAP7_75t_L + PLACED ( 120000 160380 ) N ;
- u_core/wide_reg_4 SDFHx1_ASAP7_75t_L + PLACED ( 150000 200340 ) N ;
- u_core/wide_reg_5 SDFHx1_ASAP7_75t_L + PLACED ( 180000 240300 ) N ;
- u_core/wide_reg_6 SDFHx1_ASAP7_75t_L + PLACED ( 210000 200340 ) N ;
- u_core/wide_reg_7 SDFHx1_ASAP7_75t_L + PLACED ( 240000 160380 ) N ;
- u_axi/in_reg SDFHx1_ASAP7_75t_L + PLACED ( 14000 60480 ) N ;
- u_axi/out_reg SDFHx1_ASAP7_75t_L + PLACED ( 18000 60480 ) N ;
- output_buffer BUFx2_ASAP7_75t_L + PLACED ( 5000 25110 ) N ;
END COMPONENTS
PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 20016 ) N ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 60000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 25008 ) N ;
- axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 61008 ) N ;
- eq_valid + NET eq_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 21024 ) N ;
- eq_ready + NET eq_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 22032 ) N ;
- s_axi_rvalid + NET s_axi_rvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 62016 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 30000 ) N ;
END PINS
NETS 20 ;
- clk ( PIN clk ) ( clock_root A ) ;
- clock_main ( clock_root Y ) ( late_1 A ) ( weak_driver A ) ( u_extractor/ready_reg CLK )
  ( u_estimator/acc_reg_0 CLK ) ( u_estimator/acc_reg_1 CLK ) ( u_core/bulk_reg_0 CLK ) ( u_core/bulk_reg_1 CLK )
  ( u_core/bulk_reg_2 CLK ) ( u_core/bulk_reg_3 CLK ) ( u_core/bulk_reg_4 CLK ) ( u_core/bulk_reg_5 CLK ) ;
- clock_late_1 ( late_1 Y ) ( late_2 A ) ;
- clock_late_2 ( late_2 Y ) ( late_3 A ) ;
- clock_late_3 ( late_3 Y ) ( late_4 A ) ;
- clock_late_4 ( late_4 Y ) ( u_extractor/in_reg CLK ) ;
- clock_wide ( weak_driver Y ) ( u_core/wide_reg_0 CLK ) ( u_core/wide_reg_1 CLK ) ( u_core/wide_reg_2 CLK )
  ( u_core/wide_reg_3 CLK ) ( u_core/wide_reg_4 CLK ) ( u_core/wide_reg_5 CLK ) ( u_core/wide_reg_6 CLK )
  ( u_core/wide_reg_7 CLK ) ;
- axi_clk ( PIN axi_clk ) ( axi_root A ) ;
- clock_axi ( axi_root Y ) ( u_axi/in_reg CLK ) ( u_axi/out_reg CLK ) ;
- rst_n ( PIN rst_n ) ( u_core/bulk_reg_0 D ) ;
- axi_rst_n ( PIN axi_rst_n ) ( u_axi/in_reg D ) ;
- axi_state ( u_axi/in_reg QN ) ( u_axi/out_reg D ) ;
- s_axi_rvalid ( u_axi/out_reg QN ) ( PIN s_axi_rvalid ) ;
- eq_valid ( PIN eq_valid ) ( u_extractor/in_reg D ) ;
- valid_state ( u_extractor/in_reg QN ) ( u_extractor/ready_reg D ) ;
- ready_state ( u_extractor/ready_reg QN ) ( output_buffer A ) ;
- eq_ready ( output_buffer Y ) ( PIN eq_ready ) ;
- acc_0 ( u_estimator/acc_reg_0 QN ) ( u_estimator/acc_sum A ) ( u_estimator/acc_reg_1 D ) ;
- acc_1 ( u_estimator/acc_reg_1 QN ) ( u_estimator/acc_sum B ) ;
- acc_next ( u_estimator/acc_sum Y ) ( u_estimator/acc_reg_0 D ) ;
END NETS
END DESIGN
