// ----------------------------------------------------------------------------
// netlist.v : small clocked netlist for the rule checks
// ----------------------------------------------------------------------------

module rules_case (clk, scan_in, data_in, data_out);
  input  clk;
  input  scan_in;
  input  data_in;
  output data_out;

  wire clk_root;
  wire clk_trunk;
  wire clk_leaf0;
  wire clk_leaf1;
  wire q0;
  wire q1;
  wire mixed;

  BUFx4_ASAP7_75t_R      clock_root   (.A(clk),       .Y(clk_root));
  BUFx4_ASAP7_75t_R      clock_middle (.A(clk_root),  .Y(clk_trunk));
  BUFx4_ASAP7_75t_R      clock_leaf0  (.A(clk_trunk), .Y(clk_leaf0));
  BUFx4_ASAP7_75t_R      clock_leaf1  (.A(clk_trunk), .Y(clk_leaf1));
  SDFHx1_ASAP7_75t_R     flop0        (.CLK(clk_leaf0), .D(data_in), .SE(scan_in), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R     flop1        (.CLK(clk_leaf1), .D(mixed),   .SE(scan_in), .SI(q0),      .QN(q1));
  AO222x2_ASAP7_75t_SL   select       (.A1(q0), .A2(q1), .B1(data_in), .B2(q0), .C1(q1), .C2(scan_in), .Y(mixed));
  INVx2_ASAP7_75t_SL     neighbour0   (.A(q1),  .Y());
  INVx2_ASAP7_75t_SL     neighbour1   (.A(q0),  .Y());
  BUFx2_ASAP7_75t_SL     output_drive (.A(q1),  .Y(data_out));
endmodule
