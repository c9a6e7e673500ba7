// ----------------------------------------------------------------------------
// hierarchy.v : two-level design for the flat timing check
// ----------------------------------------------------------------------------

module flat_lane (core_clk, data_in, data_out);
  input        core_clk;
  input  [7:0] data_in;
  output [7:0] data_out;

  reg [7:0] stage;
  reg [7:0] result;

  always @(posedge core_clk) begin
    stage  <= data_in;
    result <= stage + 8'd3;
  end

  assign data_out = result;
endmodule

module flat_top (core_clk, data_in, data_out);
  input        core_clk;
  input  [7:0] data_in;
  output [7:0] data_out;

  reg  [7:0] capture;
  reg  [7:0] output_register;
  wire [7:0] middle;
  wire [7:0] last;

  always @(posedge core_clk) begin
    capture         <= data_in;
    output_register <= last ^ capture;
  end

  flat_lane u_lane0 (.core_clk(core_clk), .data_in(capture), .data_out(middle));
  flat_lane u_lane1 (.core_clk(core_clk), .data_in(middle),  .data_out(last));

  assign data_out = output_register;
endmodule
