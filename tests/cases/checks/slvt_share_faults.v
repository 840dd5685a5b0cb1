// two of four cells are SLVT, which is over the cap
module shawville_cpe (
  input  clk,
  input  a,
  output y
);

  wire n1;
  wire n2;
  wire n3;

  SDFHx1_ASAP7_75t_SL first (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(n1));
  INVx1_ASAP7_75t_SL invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L drive (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(n3), .SE(1'b0), .SI(1'b0), .QN(y));
  TAPCELL_ASAP7_75t_L tap ();

endmodule
