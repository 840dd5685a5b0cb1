`timescale 1ns / 1ps

// a capture cycle squeezed between two shifts: scan_en low from 23 to 24 ns, 1 ns before the rising clk edge at 25 ns
module scan_en_fast_change;
  initial begin
    #23 force scan_flush_tb.scan_en = 1'b0;
    #1 force scan_flush_tb.scan_en = 1'b1;
  end
endmodule

bind scan_flush_tb scan_en_fast_change stimulus ();
