// ----------------------------------------------------------------------------
// pcs_count_handshake.sv : core side of the count snapshot handshake
// ----------------------------------------------------------------------------

module pcs_count_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        request_apb,
  input  logic [3:0]  select_apb,
  input  logic        clear_apb,
  input  logic [7:0]  mask_apb,
  input  logic [31:0] selected_count,
  output logic [3:0]  select,
  output logic        clear,
  output logic [7:0]  mask,
  output logic        ack,
  output logic [31:0] holding
);

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE    = 2'd0,
    HANDSHAKE_EXECUTE = 2'd1,
    HANDSHAKE_DONE    = 2'd2
  } handshake_state_t;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================
  logic request;

  pcs_sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_apb),
    .q     (request)
  );

  // ==========================================================================
  // Four-phase sequence
  // ==========================================================================
  // Select, operation and mask are held by the APB side while its request is
  // high, so they are taken once the synchronized request is seen.
  handshake_state_t state;
  logic             clear_operation;
  logic             capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= HANDSHAKE_IDLE;
      select          <= 4'd0;
      clear_operation <= 1'b0;
      mask            <= 8'd0;
      ack             <= 1'b0;
    end else begin
      case (state)
        HANDSHAKE_IDLE: begin
          if (request) begin
            state           <= HANDSHAKE_EXECUTE;
            select          <= select_apb;
            clear_operation <= clear_apb;
            mask            <= mask_apb;
          end
        end
        HANDSHAKE_EXECUTE: begin
          state <= HANDSHAKE_DONE;
          ack   <= 1'b1;
        end
        HANDSHAKE_DONE: begin
          if (!request) begin
            state <= HANDSHAKE_IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          state <= HANDSHAKE_IDLE;
          ack   <= 1'b0;
        end
      endcase
    end
  end

  assign clear   = (state == HANDSHAKE_EXECUTE) & clear_operation;
  assign capture = (state == HANDSHAKE_EXECUTE) & !clear_operation;

  // ==========================================================================
  // Holding register
  // ==========================================================================
  // Loaded on the edge that raises the acknowledge and left alone until the
  // next request. The acknowledge reaches the APB side through two flops, so
  // the register has settled long before it is sampled there.
  logic holding_clk;

  pcs_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_mode),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= selected_count;
  end

endmodule
