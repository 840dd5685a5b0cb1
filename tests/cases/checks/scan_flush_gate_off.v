// a clock gate whose test enable is tied low, so chain 3 stops in shift
module shawville_cpe (
  input          clk,
  input          rst_n,
  input          axi_clk,
  input          axi_rst_n,
  input          eq_valid,
  output         eq_ready,
  input  [127:0] eq_data,
  input  [3:0]   eq_symbol,
  input          eq_slot_start,
  input          eq_last,
  output         dr_valid,
  input          dr_ready,
  output [127:0] dr_data,
  output [3:0]   dr_symbol,
  output         dr_slot_start,
  output         dr_last,
  output         dr_ptrs,
  output [9:0]   dr_subcarrier,
  input  [511:0] thru_in_data,
  input  [7:0]   thru_in_ctrl,
  output [511:0] thru_out_data,
  output [7:0]   thru_out_ctrl,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [11:0]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [11:0]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  wire gated_clk;
  wire [15:0] middle;

  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L first_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L first_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L first_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_L second_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L first_3 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
  SDFHx1_ASAP7_75t_L second_3 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L first_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
  SDFHx1_ASAP7_75t_L second_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L first_5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
  SDFHx1_ASAP7_75t_L second_5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L first_6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
  SDFHx1_ASAP7_75t_L second_6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L first_7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
  SDFHx1_ASAP7_75t_L second_7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L first_8 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(middle[8]));
  SDFHx1_ASAP7_75t_L second_8 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L first_9 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(middle[9]));
  SDFHx1_ASAP7_75t_L second_9 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L first_10 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(middle[10]));
  SDFHx1_ASAP7_75t_L second_10 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L first_11 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(middle[11]));
  SDFHx1_ASAP7_75t_L second_11 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L first_12 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(middle[12]));
  SDFHx1_ASAP7_75t_L second_12 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L first_13 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(middle[13]));
  SDFHx1_ASAP7_75t_L second_13 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L first_14 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(middle[14]));
  SDFHx1_ASAP7_75t_L second_14 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L first_15 (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(middle[15]));
  SDFHx1_ASAP7_75t_L second_15 (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(middle[15]), .QN(scan_out[15]));

endmodule
