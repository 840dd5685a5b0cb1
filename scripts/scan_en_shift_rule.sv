`timescale 1ps / 1ps

// The layout times scan_en over 9,996 ps (a multicycle of 12 clk cycles), so scan_en may change only while the
// clocks run at the shift period or are stopped. Every rising clk edge must come at least that long after a change.
module scan_en_shift_rule #(
  parameter longint SPACING_PS = 9996
) (
  input logic clk,
  input logic scan_en
);

  longint changed = -1;
  longint risen = -1;
  bit pending = 1'b0;
  int changes = 0;
  longint closest = -1;

  // the value at time zero is the stimulus's start, every later event a change
  always @(scan_en) begin
    if ($time > 0) begin
      changed = $time;
      pending = 1'b1;
      changes++;
      assert (risen != $time)
        else $error("scan_en changed at %0d ps in the step of a rising clk edge", $time);
    end
  end

  always @(posedge clk) begin
    risen = $time;
    assert (scan_en === 1'b0 || scan_en === 1'b1)
      else $error("scan_en is %b at the rising clk edge at %0d ps", scan_en, $time);
    if (pending) begin
      pending = 1'b0;
      if (closest < 0 || $time - changed < closest)
        closest = $time - changed;
      assert ($time - changed >= SPACING_PS)
        else $error("clk rose at %0d ps, %0d ps after scan_en changed, less than %0d ps", $time, $time - changed,
                    SPACING_PS);
    end
  end

  final begin
    if (changes == 0)
      $display("note: scan_en held from the start, no change to time against clk");
    else
      $display("note: scan_en changed %0d times, the nearest rising clk edge after a change %0d ps later", changes,
               closest);
  end

endmodule

bind scan_flush_tb scan_en_shift_rule scan_en_rule (.clk(clk), .scan_en(scan_en));
