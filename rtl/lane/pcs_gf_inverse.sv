// ----------------------------------------------------------------------------
// pcs_gf_inverse.sv : GF(2^8) inverse in the composite field
// ----------------------------------------------------------------------------

module pcs_gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // ------------------------------------------------------------------------
  // Composite field GF((2^4)^2)
  // ------------------------------------------------------------------------
  // GF(16) uses x^4 + x + 1 and the extension y^2 + y + LAMBDA. The maps are
  // the basis change for the root 0x23 of x^8 + x^4 + x^3 + x^2 + 1 in the
  // composite field. This is about a third of the size of a 256-entry table.
  localparam logic [3:0] LAMBDA = 4'h8;

  localparam logic [7:0] TO_COMPOSITE [8] = '{
    8'h4F, 8'hD6, 8'h30, 8'h58, 8'h90, 8'h1A, 8'h64, 8'h20
  };

  localparam logic [7:0] FROM_COMPOSITE [8] = '{
    8'h65, 8'hD2, 8'h3A, 8'h76, 8'h84, 8'h80, 8'hFA, 8'h94
  };

  localparam logic [15:0][3:0] GF16_INVERSE = {
    4'h8, 4'h3, 4'h4, 4'hA, 4'h5, 4'hC, 4'h2, 4'hF,
    4'h6, 4'h7, 4'hB, 4'hD, 4'hE, 4'h9, 4'h1, 4'h0
  };

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        product[i + j] = product[i + j] ^ (a[i] & b[j]);
      end
    end
    return product[3:0] ^ {product[6:4], 1'b0} ^ {1'b0, product[6:4]};
  endfunction

  function automatic logic [7:0] linear_map(input logic [7:0] rows [8], input logic [7:0] x);
    logic [7:0] y;
    for (int r = 0; r < 8; r++) begin
      y[r] = ^(rows[r] & x);
    end
    return y;
  endfunction

  // ------------------------------------------------------------------------
  // Inverse
  // ------------------------------------------------------------------------
  // (h*y + l)^-1 = (h*y + h + l) / (LAMBDA*h^2 + h*l + l^2). Zero maps to zero.
  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] composite_inverse;

  assign composite = linear_map(TO_COMPOSITE, value);
  assign high = composite[7:4];
  assign low = composite[3:0];

  assign norm = gf16_mul(gf16_mul(high, high), LAMBDA) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
  assign norm_inverse = GF16_INVERSE[norm];

  assign composite_inverse = {gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)};
  assign inverse = linear_map(FROM_COMPOSITE, composite_inverse);

endmodule
