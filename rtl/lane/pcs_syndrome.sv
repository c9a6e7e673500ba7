// ----------------------------------------------------------------------------
// pcs_syndrome.sv : RS(198,194) syndrome accumulators for both modes
// ----------------------------------------------------------------------------

module pcs_syndrome
  import pcs_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [47:0] in_bytes,
  input  logic [1:0]  in_count,
  output logic        out_valid,
  output logic [31:0] out_syndrome
);

  // ------------------------------------------------------------------------
  // Roots
  // ------------------------------------------------------------------------
  // One accumulator per root alpha^0 .. alpha^4. TBT3 reads roots 1 to 4 and
  // USB4 roots 0 to 3, so no constant multiplier is muxed by mode and the
  // root alpha^0 accumulator is a plain XOR.
  localparam int ROOTS = 5;
  localparam int SLOTS = 6;

  localparam logic [1:0] COUNT_TWO  = 2'd1;
  localparam logic [1:0] COUNT_FOUR = 2'd2;
  localparam logic [1:0] COUNT_SIX  = 2'd3;

  logic [7:0] accumulator [ROOTS];
  logic [7:0] next_value  [ROOTS];
  logic [7:0] slot        [SLOTS];

  // ------------------------------------------------------------------------
  // Beat alignment
  // ------------------------------------------------------------------------
  // Bytes are right-aligned into six slots, so slot i always carries the
  // weight root^(5 - i) whatever the beat size.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot[i] = 8'h00;
    end
    case (in_count)
      COUNT_TWO: begin
        slot[4] = in_bytes[7:0];
        slot[5] = in_bytes[15:8];
      end
      COUNT_FOUR: begin
        slot[2] = in_bytes[7:0];
        slot[3] = in_bytes[15:8];
        slot[4] = in_bytes[23:16];
        slot[5] = in_bytes[31:24];
      end
      COUNT_SIX: begin
        for (int i = 0; i < SLOTS; i++) begin
          slot[i] = in_bytes[8 * i +: 8];
        end
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Accumulator update
  // ------------------------------------------------------------------------
  function automatic logic [SLOTS-1:0][7:0] slot_weights(input int root);
    logic [SLOTS-1:0][7:0] weights;
    for (int i = 0; i < SLOTS; i++) begin
      weights[i] = gf_alpha_power(root * (SLOTS - 1 - i));
    end
    return weights;
  endfunction

  for (genvar k = 0; k < ROOTS; k++) begin : g_root
    localparam logic [7:0]            SCALE_TWO  = gf_alpha_power(2 * k);
    localparam logic [7:0]            SCALE_FOUR = gf_alpha_power(4 * k);
    localparam logic [7:0]            SCALE_SIX  = gf_alpha_power(6 * k);
    localparam logic [SLOTS-1:0][7:0] WEIGHT     = slot_weights(k);

    logic [7:0] held;
    logic [7:0] scaled;

    always_comb begin
      held = in_first ? 8'h00 : accumulator[k];

      case (in_count)
        COUNT_TWO:  scaled = gf_mul(held, SCALE_TWO);
        COUNT_FOUR: scaled = gf_mul(held, SCALE_FOUR);
        COUNT_SIX:  scaled = gf_mul(held, SCALE_SIX);
        default:    scaled = held;
      endcase

      next_value[k] = scaled;
      for (int i = 0; i < SLOTS; i++) begin
        next_value[k] = next_value[k] ^ gf_mul(slot[i], WEIGHT[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        accumulator[k] <= next_value[k];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_last) begin
      for (int j = 0; j < 4; j++) begin
        out_syndrome[8 * j +: 8] <= mode ? next_value[j] : next_value[j + 1];
      end
    end
  end

endmodule
