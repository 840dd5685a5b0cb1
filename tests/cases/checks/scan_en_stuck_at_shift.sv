`timescale 1ps / 1ps

// scan_en held high inside the block, so that the capture edge of the scan capture bench shifts instead
module scan_en_stuck_at_shift;
  initial force scan_capture_tb.dut.scan_en = 1'b1;
endmodule

bind scan_capture_tb scan_en_stuck_at_shift stimulus ();
