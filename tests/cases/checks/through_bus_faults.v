// three bus bits: ctrl[0] clean, ctrl[1] with an inverter between the stages,
// ctrl[2] with its first stage behind a clock gate
module shawville_cpe (
  input          clk,
  input          scan_en,
  input  [511:0] thru_in_data,
  input  [7:0]   thru_in_ctrl,
  output [511:0] thru_out_data,
  output [7:0]   thru_out_ctrl
);

  wire [2:0] first;
  wire inverted;
  wire gated_clk;

  SDFHx1_ASAP7_75t_L first_0 (.CLK(clk), .D(thru_in_ctrl[0]), .SE(scan_en), .SI(1'b0), .QN(first[0]));
  SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(first[0]), .SE(scan_en), .SI(1'b0), .QN(thru_out_ctrl[0]));

  SDFHx1_ASAP7_75t_L first_1 (.CLK(clk), .D(thru_in_ctrl[1]), .SE(scan_en), .SI(1'b0), .QN(first[1]));
  INVx1_ASAP7_75t_L stray (.A(first[1]), .Y(inverted));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(inverted), .SE(scan_en), .SI(1'b0), .QN(thru_out_ctrl[1]));

  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(1'b1), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L first_2 (.CLK(gated_clk), .D(thru_in_ctrl[2]), .SE(scan_en), .SI(1'b0), .QN(first[2]));
  SDFHx1_ASAP7_75t_L second_2 (.CLK(clk), .D(first[2]), .SE(scan_en), .SI(1'b0), .QN(thru_out_ctrl[2]));

endmodule
