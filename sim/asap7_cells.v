// ----------------------------------------------------------------------------
// asap7_cells.v : behavioural models of instantiated kit cells
// ----------------------------------------------------------------------------

// Clock gate, latch open while the clock is low
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Flop with asynchronous reset and set, inverted output
module DFFASRHQNx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output wire QN
);

  reg state;

  // A reset or set held from time zero has no edge, so a start-up event
  // applies it before the first clock edge.
  reg power_on = 1'b0;

  initial power_on = 1'b1;

  always @(posedge CLK or negedge RESETN or negedge SETN or posedge power_on) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
