// ----------------------------------------------------------------------------
// pcs_descrambler_usb4.sv : additive descrambler reseeded every codeword
// ----------------------------------------------------------------------------

module pcs_descrambler_usb4 (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  localparam logic [22:0] SEED       = 23'h1D_BFBC;
  localparam int          KEY_LENGTH = 55;

  // ==========================================================================
  // Key sequence as sums of state bits
  // ==========================================================================
  // The key obeys a(n+23) = a(n+21) + a(n+16) + a(n+8) + a(n+5) + a(n+2)
  // + a(n), with state bit 22 holding a(n). Key bit m is the sum of the state
  // bits set in its tap word, so every bit is one balanced XOR tree rather
  // than a chain through the recurrence.
  typedef logic [22:0] tap_word_t;
  typedef tap_word_t tap_table_t [KEY_LENGTH];

  function automatic tap_table_t key_taps();
    tap_table_t taps;
    for (int m = 0; m < 23; m++) begin
      taps[m] = 23'd1 << (22 - m);
    end
    for (int m = 23; m < KEY_LENGTH; m++) begin
      taps[m] = taps[m - 2] ^ taps[m - 7] ^ taps[m - 15] ^ taps[m - 18] ^ taps[m - 21] ^ taps[m - 23];
    end
    return taps;
  endfunction

  localparam tap_table_t KEY_TAPS = key_taps();

  // ==========================================================================
  // Key and state
  // ==========================================================================
  logic [22:0]           state;
  logic [22:0]           state_used;
  logic [KEY_LENGTH-1:0] key;

  assign state_used = in_first ? SEED : state;

  always_comb begin
    for (int m = 0; m < KEY_LENGTH; m++) begin
      key[m] = ^(state_used & KEY_TAPS[m]);
    end
  end

  assign out_data = in_data ^ key[31:0];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int m = 0; m < 23; m++) begin
        state[22 - m] <= key[32 + m];
      end
    end
  end

endmodule
