// ----------------------------------------------------------------------------
// pcs_magnitude.sv : Forney error values for both modes
// ----------------------------------------------------------------------------

module pcs_magnitude
  import pcs_gf_pkg::*;
(
  input  logic        clk,
  input  logic        mode,
  input  logic [7:0]  in_t0,
  input  logic [7:0]  in_t1,
  input  logic [7:0]  s1_determinant,
  input  logic [7:0]  s1_l1_numerator,
  input  logic [7:0]  s1_l2_numerator,
  input  logic [7:0]  s2_inverse_l1_numerator,
  input  logic [7:0]  s3_quadratic_c,
  input  logic        s3_single,
  input  logic [7:0]  s3_quadratic_y,
  input  logic        s5_correctable,
  output logic [7:0]  out_value0,
  output logic [7:0]  out_value1
);

  // ------------------------------------------------------------------------
  // Closed form
  // ------------------------------------------------------------------------
  // With roots X1 = L1*y and X2 = L1*(y + 1), the values for the locator
  // pair are Y2 = K*y + G and Y1 = Y2 + K, where
  //   USB4 (b = 0): K = T0,    G = T1*det/l1_numerator
  //   TBT3 (b = 1): K = A + B, G = B*c
  // with A = T1*det/l2_numerator and B = T0*l1_numerator/l2_numerator.
  // The division by X^b is folded in through y*(y + 1) = c.

  // ------------------------------------------------------------------------
  // Stage 1: single error inverse
  // ------------------------------------------------------------------------
  logic [7:0] inverse_t1;
  logic [7:0] s1_t0;
  logic [7:0] s1_t1;
  logic [7:0] s1_inverse_t1;
  logic       s1_mode;

  pcs_gf_inverse u_inverse_t1 (
    .value   (in_t1),
    .inverse (inverse_t1)
  );

  always_ff @(posedge clk) begin
    s1_t0         <= in_t0;
    s1_t1         <= in_t1;
    s1_inverse_t1 <= inverse_t1;
    s1_mode       <= mode;
  end

  // ------------------------------------------------------------------------
  // Stage 2: numerator products
  // ------------------------------------------------------------------------
  logic [7:0] inverse_l2_numerator;
  logic [7:0] s2_inverse_l2_numerator;
  logic [7:0] s2_t1_determinant;
  logic [7:0] s2_t0_l1_numerator;
  logic [7:0] s2_t0;
  logic [7:0] s2_single_value;
  logic       s2_mode;

  pcs_gf_inverse u_inverse_l2_numerator (
    .value   (s1_l2_numerator),
    .inverse (inverse_l2_numerator)
  );

  // Single error value T0 / X^b, with X = T1/T0
  always_ff @(posedge clk) begin
    s2_inverse_l2_numerator <= inverse_l2_numerator;
    s2_t1_determinant       <= gf_mul(s1_t1, s1_determinant);
    s2_t0_l1_numerator      <= gf_mul(s1_t0, s1_l1_numerator);
    s2_t0                   <= s1_t0;
    s2_single_value         <= s1_mode ? s1_t0 : gf_mul(gf_square(s1_t0), s1_inverse_t1);
    s2_mode                 <= s1_mode;
  end

  // ------------------------------------------------------------------------
  // Stage 3: coefficients K and A, B
  // ------------------------------------------------------------------------
  // In USB4 product_a is T1*det/l1_numerator and product_b is unused.
  logic [7:0] divisor_inverse;
  logic [7:0] product_a;
  logic [7:0] product_b;
  logic [7:0] s3_a;
  logic [7:0] s3_b;
  logic [7:0] s3_k;
  logic [7:0] s3_single_value;
  logic       s3_mode;

  assign divisor_inverse = s2_mode ? s2_inverse_l1_numerator : s2_inverse_l2_numerator;
  assign product_a = gf_mul(s2_t1_determinant, divisor_inverse);
  assign product_b = gf_mul(s2_t0_l1_numerator, s2_inverse_l2_numerator);

  always_ff @(posedge clk) begin
    s3_a            <= product_a;
    s3_b            <= product_b;
    s3_k            <= s2_mode ? s2_t0 : product_a ^ product_b;
    s3_single_value <= s2_single_value;
    s3_mode         <= s2_mode;
  end

  // ------------------------------------------------------------------------
  // Stage 4: values
  // ------------------------------------------------------------------------
  logic [7:0] offset_g;
  logic [7:0] value_y2;
  logic [7:0] s4_value0;
  logic [7:0] s4_value1;

  assign offset_g = s3_mode ? s3_a : gf_mul(s3_b, s3_quadratic_c);
  assign value_y2 = gf_mul(s3_k, s3_quadratic_y) ^ offset_g;

  always_ff @(posedge clk) begin
    s4_value0 <= s3_single ? s3_single_value : value_y2 ^ s3_k;
    s4_value1 <= s3_single ? 8'h00 : value_y2;
  end

  // ------------------------------------------------------------------------
  // Stage 5: output register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    out_value0 <= s5_correctable ? s4_value0 : 8'h00;
    out_value1 <= s5_correctable ? s4_value1 : 8'h00;
  end

endmodule
