// ----------------------------------------------------------------------------
// netlist.v : two scan chains, one cut and one inverted
// ----------------------------------------------------------------------------

module scan_case (core_clk, core_rst_n, scan_en, scan_mode, scan_in, scan_out);
  input        core_clk;
  input        core_rst_n;
  input        scan_en;
  input        scan_mode;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire b1;
  wire b1_inverted;
  wire b2;
  wire low;

  TIELOx1_ASAP7_75t_R   tie   (.L(low));

  // Chain 0 is cut at its third flop, whose scan input is tied low
  SDFHx1_ASAP7_75t_R    a_0   (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L    a_1   (.CLK(core_clk), .D(low), .SE(scan_en), .SI(a0),         .QN(a1));
  SDFHx2_ASAP7_75t_SL   a_2   (.CLK(core_clk), .D(low), .SE(scan_en), .SI(low),        .QN(a2));
  BUFx2_ASAP7_75t_R     a_out (.A(a2), .Y(scan_out[0]));

  // Chain 1 has an inverter that its description leaves out
  SDFHx1_ASAP7_75t_R    b_0   (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]),  .QN(b0));
  SDFHx1_ASAP7_75t_R    b_1   (.CLK(core_clk), .D(low), .SE(scan_en), .SI(b0),          .QN(b1));
  INVx1_ASAP7_75t_R     b_inv (.A(b1), .Y(b1_inverted));
  SDFHx1_ASAP7_75t_R    b_2   (.CLK(core_clk), .D(low), .SE(scan_en), .SI(b1_inverted), .QN(b2));
  BUFx2_ASAP7_75t_R     b_out (.A(b2), .Y(scan_out[1]));
endmodule
