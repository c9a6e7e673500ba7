// ----------------------------------------------------------------------------
// pcs_gf_position.sv : error locator to codeword byte index
// ----------------------------------------------------------------------------

module pcs_gf_position
  import pcs_gf_pkg::*;
(
  input  logic [7:0] locator,
  output logic       valid,
  output logic [7:0] index
);

  localparam logic [255:0][8:0] POSITION_TABLE = gf_position_table();

  // The table is written as an OR of decoded entries, not an indexed read.
  // Synthesis turns an indexed constant array into a ROM, and a ROM read
  // port fed from a register absorbs that register, which moves the lookup
  // into the previous pipeline stage.
  logic [8:0] entry;

  always_comb begin
    entry = '0;
    for (int k = 0; k < 256; k++) begin
      entry = entry | ({9{locator == 8'(k)}} & POSITION_TABLE[k]);
    end
  end

  assign valid = entry[8];
  assign index = entry[7:0];

endmodule
