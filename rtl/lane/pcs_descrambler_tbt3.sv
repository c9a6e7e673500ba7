// ----------------------------------------------------------------------------
// pcs_descrambler_tbt3.sv : self-synchronizing x^58 + x^39 + 1 descrambler
// ----------------------------------------------------------------------------

module pcs_descrambler_tbt3 (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_restart,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  localparam int HISTORY_BITS = 58;

  // history[57] is the most recent received bit. The history restarts from
  // zero with the first codeword after codeword lock.
  logic [HISTORY_BITS-1:0]      history;
  logic [HISTORY_BITS-1:0]      history_used;
  logic [HISTORY_BITS+31:0]     sequence_bits;

  assign history_used  = in_restart ? '0 : history;
  assign sequence_bits = {in_data, history_used};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      out_data[i] = sequence_bits[HISTORY_BITS + i] ^ sequence_bits[HISTORY_BITS - 39 + i] ^ sequence_bits[i];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      history <= sequence_bits[HISTORY_BITS+31:32];
    end
  end

endmodule
