// ----------------------------------------------------------------------------
// pcs_locator.sv : t = 2 error locator and positions
// ----------------------------------------------------------------------------

module pcs_locator
  import pcs_gf_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] in_syndrome,
  output logic [7:0]  s1_determinant,
  output logic [7:0]  s1_l1_numerator,
  output logic [7:0]  s1_l2_numerator,
  output logic [7:0]  s2_inverse_l1_numerator,
  output logic [7:0]  s3_quadratic_c,
  output logic        s3_single,
  output logic [7:0]  s3_quadratic_y,
  output logic        s5_correctable,
  output logic [1:0]  out_status,
  output logic [7:0]  out_position0,
  output logic [7:0]  out_position1
);

  localparam logic [1:0] STATUS_CLEAN         = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  logic [7:0] t0;
  logic [7:0] t1;
  logic [7:0] t2;
  logic [7:0] t3;

  assign t0 = in_syndrome[7:0];
  assign t1 = in_syndrome[15:8];
  assign t2 = in_syndrome[23:16];
  assign t3 = in_syndrome[31:24];

  // ------------------------------------------------------------------------
  // Stage 1: Peterson determinants
  // ------------------------------------------------------------------------
  // A single error is consistent exactly when the determinant and the L1
  // numerator are both zero, because T2 = T1*X and T3 = T2*X reduce to
  // T1^2 = T0*T2 and T0*T3 = T1*T2.
  logic [7:0] inverse_t0;
  logic [7:0] s1_t1;
  logic [7:0] s1_inverse_t0;
  logic       s1_clean;

  pcs_gf_inverse u_inverse_t0 (
    .value   (t0),
    .inverse (inverse_t0)
  );

  always_ff @(posedge clk) begin
    s1_determinant  <= gf_square(t1) ^ gf_mul(t0, t2);
    s1_l1_numerator <= gf_mul(t0, t3) ^ gf_mul(t1, t2);
    s1_l2_numerator <= gf_mul(t1, t3) ^ gf_square(t2);
    s1_t1           <= t1;
    s1_inverse_t0   <= inverse_t0;
    s1_clean        <= (in_syndrome == 32'h0);
  end

  // ------------------------------------------------------------------------
  // Stage 2: inverses
  // ------------------------------------------------------------------------
  logic [7:0] inverse_determinant;
  logic [7:0] inverse_l1_numerator;
  logic [7:0] s2_single_x;
  logic [7:0] s2_inverse_determinant;
  logic [7:0] s2_l1_numerator;
  logic [7:0] s2_l2_determinant;
  logic       s2_determinant_zero;
  logic       s2_l1_zero;
  logic       s2_clean;

  pcs_gf_inverse u_inverse_determinant (
    .value   (s1_determinant),
    .inverse (inverse_determinant)
  );

  pcs_gf_inverse u_inverse_l1_numerator (
    .value   (s1_l1_numerator),
    .inverse (inverse_l1_numerator)
  );

  always_ff @(posedge clk) begin
    s2_single_x             <= gf_mul(s1_t1, s1_inverse_t0);
    s2_inverse_determinant  <= inverse_determinant;
    s2_inverse_l1_numerator <= inverse_l1_numerator;
    s2_l1_numerator         <= s1_l1_numerator;
    s2_l2_determinant       <= gf_mul(s1_l2_numerator, s1_determinant);
    s2_determinant_zero     <= (s1_determinant == 8'h00);
    s2_l1_zero              <= (s1_l1_numerator == 8'h00);
    s2_clean                <= s1_clean;
  end

  // ------------------------------------------------------------------------
  // Stage 3: L1 and quadratic root
  // ------------------------------------------------------------------------
  // c = L2 / L1^2 = l2_numerator * determinant / l1_numerator^2, which
  // needs no inverse of L1 itself. L1 = 0 gives zero roots, which the
  // position table rejects, so it needs no flag of its own. The solve for y
  // is linear, so it merges into the XOR tree of the multiply in this stage.
  logic [7:0] quadratic_c;
  logic [7:0] s3_l1;
  logic [7:0] s3_single_x;
  logic       s3_double;
  logic       s3_clean;

  assign quadratic_c = gf_mul(s2_l2_determinant, gf_square(s2_inverse_l1_numerator));

  always_ff @(posedge clk) begin
    s3_quadratic_c <= quadratic_c;
    s3_quadratic_y <= gf_solve_quadratic(quadratic_c);
    s3_l1          <= gf_mul(s2_l1_numerator, s2_inverse_determinant);
    s3_single_x    <= s2_single_x;
    s3_single      <= s2_determinant_zero & s2_l1_zero & ~s2_clean;
    s3_double      <= ~s2_determinant_zero;
    s3_clean       <= s2_clean;
  end

  // ------------------------------------------------------------------------
  // Stage 4: roots
  // ------------------------------------------------------------------------
  // Roots are X1 = L1*y and X2 = L1*(y + 1). A zero c gives a zero root,
  // which the position table rejects.
  logic [7:0] root_x1;
  logic [7:0] s4_locator0;
  logic [7:0] s4_locator1;
  logic       s4_single;
  logic       s4_double;
  logic       s4_clean;

  assign root_x1 = gf_mul(s3_l1, s3_quadratic_y);

  always_ff @(posedge clk) begin
    s4_locator0 <= s3_single ? s3_single_x : root_x1;
    s4_locator1 <= root_x1 ^ s3_l1;
    s4_single   <= s3_single;
    s4_double   <= s3_double & ~gf_trace(s3_quadratic_c);
    s4_clean    <= s3_clean;
  end

  // ------------------------------------------------------------------------
  // Stage 5: byte positions and status
  // ------------------------------------------------------------------------
  logic       position0_valid;
  logic       position1_valid;
  logic [7:0] position0_index;
  logic [7:0] position1_index;

  pcs_gf_position u_position0 (
    .locator (s4_locator0),
    .valid   (position0_valid),
    .index   (position0_index)
  );

  pcs_gf_position u_position1 (
    .locator (s4_locator1),
    .valid   (position1_valid),
    .index   (position1_index)
  );

  assign s5_correctable = position0_valid & (s4_single | (s4_double & position1_valid));

  always_ff @(posedge clk) begin
    if (s4_clean) begin
      out_status <= STATUS_CLEAN;
    end else if (s5_correctable) begin
      out_status <= STATUS_CORRECTED;
    end else begin
      out_status <= STATUS_UNCORRECTABLE;
    end
    out_position0 <= s5_correctable ? position0_index : 8'h00;
    out_position1 <= (s5_correctable & ~s4_single) ? position1_index : 8'h00;
  end

endmodule
