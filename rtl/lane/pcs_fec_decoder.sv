// ----------------------------------------------------------------------------
// pcs_fec_decoder.sv : pipelined RS(198,194) t = 2 decoder
// ----------------------------------------------------------------------------

module pcs_fec_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode,
  input  logic        in_valid,
  input  logic [31:0] in_syndrome,
  output logic        out_valid,
  output logic [1:0]  out_status,
  output logic [7:0]  out_position0,
  output logic [7:0]  out_value0,
  output logic [7:0]  out_position1,
  output logic [7:0]  out_value1
);

  localparam int DECODE_CYCLES = 5;

  // ------------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------------
  // Data stages run every cycle without enables. The syndrome input is held
  // between codewords, so the stages settle and stop toggling.
  logic [DECODE_CYCLES-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DECODE_CYCLES-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[DECODE_CYCLES-1];

  // ------------------------------------------------------------------------
  // Locator and magnitude arrays
  // ------------------------------------------------------------------------
  logic [7:0] s1_determinant;
  logic [7:0] s1_l1_numerator;
  logic [7:0] s1_l2_numerator;
  logic [7:0] s2_inverse_l1_numerator;
  logic [7:0] s3_quadratic_c;
  logic       s3_single;
  logic [7:0] s3_quadratic_y;
  logic       s5_correctable;

  pcs_locator u_locator (
    .clk                     (clk),
    .in_syndrome             (in_syndrome),
    .s1_determinant          (s1_determinant),
    .s1_l1_numerator         (s1_l1_numerator),
    .s1_l2_numerator         (s1_l2_numerator),
    .s2_inverse_l1_numerator (s2_inverse_l1_numerator),
    .s3_quadratic_c          (s3_quadratic_c),
    .s3_single               (s3_single),
    .s3_quadratic_y          (s3_quadratic_y),
    .s5_correctable          (s5_correctable),
    .out_status              (out_status),
    .out_position0           (out_position0),
    .out_position1           (out_position1)
  );

  pcs_magnitude u_magnitude (
    .clk                     (clk),
    .mode                    (mode),
    .in_t0                   (in_syndrome[7:0]),
    .in_t1                   (in_syndrome[15:8]),
    .s1_determinant          (s1_determinant),
    .s1_l1_numerator         (s1_l1_numerator),
    .s1_l2_numerator         (s1_l2_numerator),
    .s2_inverse_l1_numerator (s2_inverse_l1_numerator),
    .s3_quadratic_c          (s3_quadratic_c),
    .s3_single               (s3_single),
    .s3_quadratic_y          (s3_quadratic_y),
    .s5_correctable          (s5_correctable),
    .out_value0              (out_value0),
    .out_value1              (out_value1)
  );

endmodule
