// ----------------------------------------------------------------------------
// pcs_gf_pkg.sv : GF(2^8) arithmetic for the RS-FEC arrays
// ----------------------------------------------------------------------------

package pcs_gf_pkg;

  // ------------------------------------------------------------------------
  // Field constants
  // ------------------------------------------------------------------------
  localparam logic [8:0] GF_POLYNOMIAL = 9'h11D;
  localparam int         GF_ORDER      = 255;
  localparam int         CODE_BYTES    = 198;

  // Of the basis elements only alpha^5 has trace one
  localparam logic [7:0] TRACE_MASK = 8'h20;

  // Rows of the linear solve of y^2 + y = c. Bit 0 of y is left at zero, so
  // the other root is y + 1. Valid only when the trace of c is zero.
  localparam logic [7:0] QUADRATIC_ROW [8] = '{
    8'h00,
    8'h15,
    8'h59,
    8'h1E,
    8'h81,
    8'h5E,
    8'h97,
    8'h17
  };

  // ------------------------------------------------------------------------
  // Constants by elaboration
  // ------------------------------------------------------------------------
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    logic [8:0] shifted;
    shifted = {value, 1'b0};
    if (shifted[8]) begin
      shifted = shifted ^ GF_POLYNOMIAL;
    end
    return shifted[7:0];
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < exponent % GF_ORDER; i++) begin
      power = gf_times_alpha(power);
    end
    return power;
  endfunction

  // ------------------------------------------------------------------------
  // Multiply and square
  // ------------------------------------------------------------------------
  // Bits 8 to 14 of a product fold in through alpha^8 .. alpha^14, so the
  // reduction is one flat XOR layer rather than a chain.
  function automatic logic [6:0][7:0] gf_fold_powers();
    logic [6:0][7:0] powers;
    for (int k = 0; k < 7; k++) begin
      powers[k] = gf_alpha_power(8 + k);
    end
    return powers;
  endfunction

  localparam logic [6:0][7:0] FOLD_POWERS = gf_fold_powers();

  function automatic logic [7:0] gf_reduce(input logic [14:0] product);
    logic [7:0] result;
    result = product[7:0];
    for (int k = 0; k < 7; k++) begin
      result = result ^ ({8{product[8 + k]}} & FOLD_POWERS[k]);
    end
    return result;
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        product[i + j] = product[i + j] ^ (a[i] & b[j]);
      end
    end
    return gf_reduce(product);
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [14:0] spread;
    spread = '0;
    for (int i = 0; i < 8; i++) begin
      spread[2 * i] = a[i];
    end
    return gf_reduce(spread);
  endfunction

  // ------------------------------------------------------------------------
  // Trace and quadratic solve
  // ------------------------------------------------------------------------
  function automatic logic gf_trace(input logic [7:0] c);
    return ^(c & TRACE_MASK);
  endfunction

  function automatic logic [7:0] gf_solve_quadratic(input logic [7:0] c);
    logic [7:0] y;
    for (int r = 0; r < 8; r++) begin
      y[r] = ^(c & QUADRATIC_ROW[r]);
    end
    return y;
  endfunction

  // ------------------------------------------------------------------------
  // Position table
  // ------------------------------------------------------------------------
  // Entry for X = alpha^p is {1, 197 - p} when p < 198 and zero otherwise,
  // including X = 0, so bit 8 is the valid flag of a byte index.
  function automatic logic [255:0][8:0] gf_position_table();
    logic [255:0][8:0] table_value;
    logic [7:0]        power;
    table_value = '0;
    power = 8'h01;
    for (int p = 0; p < CODE_BYTES; p++) begin
      table_value[power] = {1'b1, 8'(CODE_BYTES - 1 - p)};
      power = gf_times_alpha(power);
    end
    return table_value;
  endfunction

endpackage
