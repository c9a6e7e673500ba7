// ----------------------------------------------------------------------------
// pcs_bond_control.sv : pairing, bonding state and relock of one port
// ----------------------------------------------------------------------------

module pcs_bond_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bond_request_apb,
  input  logic       relock_request_apb,
  input  logic [1:0] lane_valid,
  input  logic [1:0] lane_cw_start,
  input  logic [1:0] lane_cw_lock,
  input  logic [1:0] readable,
  input  logic [1:0] empty,
  output logic [1:0] write_enable,
  output logic [1:0] commit_hold,
  output logic [1:0] rewind,
  output logic [1:0] read_request,
  output logic       cw_hold,
  output logic       relock_ack,
  output logic       bond_effective,
  output logic       skew_error,
  output logic       deskew_drop
);

  // ==========================================================================
  // Parameters
  // ==========================================================================
  localparam logic [4:0] PAIR_WINDOW = 5'd20;
  localparam int         QUIET_BITS  = 7;

  typedef enum logic [1:0] {
    LANE_IDLE    = 2'd0,
    LANE_WAITING = 2'd1,
    LANE_PAIRED  = 2'd2
  } lane_state_t;

  typedef enum logic [1:0] {
    RELOCK_IDLE = 2'd0,
    RELOCK_HOLD = 2'd1,
    RELOCK_DONE = 2'd2
  } relock_state_t;

  // ==========================================================================
  // Control synchronizers
  // ==========================================================================
  logic bond_request;
  logic relock_request;

  pcs_sync_bit u_bond_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bond_request_apb),
    .q     (bond_request)
  );

  pcs_sync_bit u_relock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (relock_request_apb),
    .q     (relock_request)
  );

  // ==========================================================================
  // Codeword start pairing
  // ==========================================================================
  lane_state_t lane_state [2];
  lane_state_t lane_state_next [2];
  logic [4:0]  wait_count;
  logic [1:0]  start;
  logic [1:0]  waiting;
  logic        pair;
  logic        drop;
  logic        apply_ready;
  logic        retry_pending;

  assign start[0]   = lane_valid[0] & lane_cw_start[0];
  assign start[1]   = lane_valid[1] & lane_cw_start[1];
  assign waiting[0] = (lane_state[0] == LANE_WAITING);
  assign waiting[1] = (lane_state[1] == LANE_WAITING);

  // A start pairs with a start of the other lane in the same cycle or with a
  // waiting start at most PAIR_WINDOW cycles old. A start of the waiting lane
  // itself cannot come that soon, since a codeword is 47 consecutive words.
  assign pair = bond_effective & ((start[0] & start[1]) | (start[0] & waiting[1]) | (start[1] & waiting[0]));
  assign drop = bond_effective & (|waiting) & (wait_count == PAIR_WINDOW) & !pair;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!bond_effective || apply_ready) begin
        lane_state_next[lane] = LANE_IDLE;
      end else if (pair) begin
        lane_state_next[lane] = LANE_PAIRED;
      end else if (drop && waiting[lane]) begin
        lane_state_next[lane] = LANE_IDLE;
      end else if (start[lane]) begin
        lane_state_next[lane] = LANE_WAITING;
      end else begin
        lane_state_next[lane] = lane_state[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_state[0] <= LANE_IDLE;
      lane_state[1] <= LANE_IDLE;
      wait_count    <= 5'd0;
    end else begin
      lane_state[0] <= lane_state_next[0];
      lane_state[1] <= lane_state_next[1];
      if (|waiting) begin
        wait_count <= wait_count + 5'd1;
      end else begin
        wait_count <= 5'd1;
      end
    end
  end

  // ==========================================================================
  // Buffer control
  // ==========================================================================
  // Bonded, a lane writes only from a codeword start on, and its words stay
  // uncommitted while its start waits. Unbonded, every word is written and
  // committed at once.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      write_enable[lane] = lane_valid[lane] & (!bond_effective | start[lane] | (lane_state[lane] != LANE_IDLE));
      commit_hold[lane]  = (lane_state_next[lane] == LANE_WAITING);
      rewind[lane]       = drop & waiting[lane];
    end
  end

  assign read_request = bond_effective ? {2{&readable}} : readable;

  // ==========================================================================
  // Deskew errors and skew status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deskew_drop   <= 1'b0;
      retry_pending <= 1'b0;
      skew_error    <= 1'b0;
    end else begin
      deskew_drop <= drop;
      if (pair || !bond_effective) begin
        retry_pending <= 1'b0;
        skew_error    <= 1'b0;
      end else if (drop) begin
        retry_pending <= 1'b1;
        skew_error    <= retry_pending;
      end
    end
  end

  // ==========================================================================
  // Effective bonding
  // ==========================================================================
  // The port is drained when no word came from either lane for 64 cycles and
  // both buffers are empty. A bonding change waits for that as well as for
  // both lanes being out of codeword lock, so no word is lost or split.
  logic [QUIET_BITS-1:0] quiet_count;
  logic                  quiet;
  logic                  relock_start;

  assign quiet       = quiet_count[QUIET_BITS-1];
  assign apply_ready = quiet & (&empty) & !(|waiting) & !(|lane_cw_lock);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if ((|lane_valid) || relock_start) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bond_effective <= 1'b0;
    end else if (apply_ready) begin
      bond_effective <= bond_request;
    end
  end

  // ==========================================================================
  // Relock sequence
  // ==========================================================================
  relock_state_t relock_state;

  assign relock_start = (relock_state == RELOCK_IDLE) & relock_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relock_state <= RELOCK_IDLE;
      cw_hold      <= 1'b0;
      relock_ack   <= 1'b0;
    end else begin
      case (relock_state)
        RELOCK_IDLE: begin
          if (relock_request) begin
            relock_state <= RELOCK_HOLD;
            cw_hold      <= 1'b1;
          end
        end
        RELOCK_HOLD: begin
          // An APB reset in the hold clears the request, and the relock
          // then ends without an acknowledge, which would be a single-cycle
          // pulse into the APB domain.
          if (apply_ready) begin
            relock_state <= relock_request ? RELOCK_DONE : RELOCK_IDLE;
            cw_hold      <= 1'b0;
            relock_ack   <= relock_request;
          end
        end
        RELOCK_DONE: begin
          if (!relock_request) begin
            relock_state <= RELOCK_IDLE;
            relock_ack   <= 1'b0;
          end
        end
        default: begin
          relock_state <= RELOCK_IDLE;
          cw_hold      <= 1'b0;
          relock_ack   <= 1'b0;
        end
      endcase
    end
  end

endmodule
