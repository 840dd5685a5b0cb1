`timescale 1ps / 1ps

// the capture of the scan capture bench at the grade's functional periods, clk at 833 ps and axi_clk at 1,666 ps,
// so that each change of scan_en comes 832 ps before the next rising clk edge
module scan_en_at_speed_capture;
  initial scan_capture_tb.capture_period_ps = 833;
endmodule

bind scan_capture_tb scan_en_at_speed_capture stimulus ();
