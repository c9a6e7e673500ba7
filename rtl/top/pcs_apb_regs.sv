// ----------------------------------------------------------------------------
// pcs_apb_regs.sv : APB4 completer and register file
// ----------------------------------------------------------------------------

module pcs_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        core_active,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic [15:0] status_core,
  output logic [1:0]  bond_request,
  output logic [1:0]  relock_request,
  input  logic [1:0]  relock_ack_core,
  output logic        count_request,
  output logic [3:0]  count_select,
  output logic        count_clear,
  output logic [7:0]  lock_lost_mask,
  input  logic        count_ack_core,
  input  logic [31:0] count_holding
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [31:0] ID_VALUE       = 32'h5043_5302;
  localparam logic [9:0]  INDEX_ID       = 10'd0;
  localparam logic [9:0]  INDEX_CONTROL  = 10'd1;
  localparam logic [9:0]  INDEX_STATUS   = 10'd2;
  localparam logic [9:0]  INDEX_LOCK_LOST = 10'd3;
  localparam logic [9:0]  INDEX_COUNT_LO = 10'd4;
  localparam logic [9:0]  INDEX_COUNT_HI = 10'd13;

  typedef enum logic [1:0] {
    BUS_IDLE      = 2'd0,
    BUS_WAIT_IDLE = 2'd1,
    BUS_WAIT_ACK  = 2'd2,
    BUS_RESPOND   = 2'd3
  } bus_state_t;

  // ==========================================================================
  // Synchronizers from the core domain
  // ==========================================================================
  // They show core-domain levels, which an APB reset leaves as they are, so
  // the APB reset does not clear them: the first transfer after an APB reset
  // sees the core's status, its acknowledges and its reset state.
  logic [15:0] status;
  logic [1:0]  relock_ack;
  logic        count_ack;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_status_sync
    pcs_sync_bit u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (status_core[bit_index]),
      .q     (status[bit_index])
    );
  end

  for (genvar port = 0; port < 2; port++) begin : gen_relock_sync
    pcs_sync_bit u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (relock_ack_core[port]),
      .q     (relock_ack[port])
    );
  end

  pcs_sync_bit u_count_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (count_ack_core),
    .q     (count_ack)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic [9:0] register_index;
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_lock_lost;
  logic       hit_count;
  logic [1:0] relock_busy;
  logic [31:0] register_value;

  assign register_index = apb_paddr[11:2];
  assign hit_id         = (register_index == INDEX_ID);
  assign hit_control    = (register_index == INDEX_CONTROL);
  assign hit_status     = (register_index == INDEX_STATUS);
  assign hit_lock_lost  = (register_index == INDEX_LOCK_LOST);
  assign hit_count      = hit_lock_lost | ((register_index >= INDEX_COUNT_LO) & (register_index <= INDEX_COUNT_HI));
  assign relock_busy    = relock_request | relock_ack;

  always_comb begin
    register_value = 32'd0;
    if (hit_id) begin
      register_value = ID_VALUE;
    end
    if (hit_control) begin
      register_value = {22'd0, relock_busy, 6'd0, bond_request};
    end
    if (hit_status && core_active) begin
      register_value = {16'd0, status};
    end
  end

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================
  // A count access first waits for the previous handshake to return to
  // idle, since an APB reset can leave the core's acknowledge high.
  bus_state_t  state;
  bus_state_t  state_next;
  logic        pready_next;
  logic        pslverr_next;
  logic        request_next;
  logic        select_load;
  logic        read_load;
  logic [31:0] read_value;
  logic        complete;

  assign complete = (state == BUS_RESPOND) & apb_psel & apb_penable;

  always_comb begin
    state_next   = state;
    pready_next  = apb_pready;
    pslverr_next = apb_pslverr;
    request_next = count_request;
    select_load  = 1'b0;
    read_load    = 1'b0;
    read_value   = 32'd0;

    case (state)
      BUS_IDLE: begin
        if (apb_psel) begin
          if (hit_count && core_active) begin
            select_load = 1'b1;
            if (count_ack) begin
              state_next = BUS_WAIT_IDLE;
            end else begin
              state_next   = BUS_WAIT_ACK;
              request_next = 1'b1;
            end
          end else begin
            state_next   = BUS_RESPOND;
            pready_next  = 1'b1;
            pslverr_next = !(hit_id || hit_control || hit_status);
            read_load    = 1'b1;
            read_value   = apb_pwrite ? 32'd0 : register_value;
          end
        end
      end

      BUS_WAIT_IDLE: begin
        if (!core_active) begin
          state_next   = BUS_RESPOND;
          pready_next  = 1'b1;
          pslverr_next = 1'b1;
          read_load    = 1'b1;
        end else if (!count_ack) begin
          state_next   = BUS_WAIT_ACK;
          request_next = 1'b1;
        end
      end

      BUS_WAIT_ACK: begin
        if (!core_active) begin
          state_next   = BUS_RESPOND;
          pready_next  = 1'b1;
          pslverr_next = 1'b1;
          request_next = 1'b0;
          read_load    = 1'b1;
        end else if (count_ack) begin
          state_next   = BUS_RESPOND;
          pready_next  = 1'b1;
          pslverr_next = 1'b0;
          request_next = 1'b0;
          read_load    = 1'b1;
          read_value   = count_clear ? 32'd0 : count_holding;
        end
      end

      BUS_RESPOND: begin
        // A requester that drops the transfer unanswered leaves no response
        // pending for the next one
        if (complete || !apb_psel) begin
          state_next   = BUS_IDLE;
          pready_next  = 1'b0;
          pslverr_next = 1'b0;
        end
      end

      default: begin
        state_next   = BUS_IDLE;
        pready_next  = 1'b0;
        pslverr_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= BUS_IDLE;
      apb_pready    <= 1'b0;
      apb_pslverr   <= 1'b0;
      count_request <= 1'b0;
      count_select  <= 4'd0;
      count_clear   <= 1'b0;
    end else begin
      state         <= state_next;
      apb_pready    <= pready_next;
      apb_pslverr   <= pslverr_next;
      count_request <= request_next;
      if (select_load) begin
        count_select <= register_index[3:0];
        count_clear  <= apb_pwrite;
      end
    end
  end

  // LOCK_LOST clear mask, held with the select while the request is raised
  always_ff @(posedge clk) begin
    if (select_load) begin
      lock_lost_mask[3:0] <= apb_pwdata[7:4] & {4{apb_pstrb[0]}};
      lock_lost_mask[7:4] <= apb_pwdata[11:8] & {4{apb_pstrb[1]}};
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic read_clk;
  logic read_enable;

  assign read_enable = read_load | !rst_n;

  pcs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= read_value;
    end
  end

  // ==========================================================================
  // Control register
  // ==========================================================================
  logic control_write;

  assign control_write = complete & apb_pwrite & hit_control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bond_request   <= 2'd0;
      relock_request <= 2'd0;
    end else begin
      if (control_write && apb_pstrb[0]) begin
        bond_request <= apb_pwdata[1:0];
      end
      for (int port = 0; port < 2; port++) begin
        if (relock_ack[port] || !core_active) begin
          relock_request[port] <= 1'b0;
        end else if (control_write && apb_pstrb[1] && apb_pwdata[8 + port] && !relock_busy[port]) begin
          relock_request[port] <= 1'b1;
        end
      end
    end
  end

  // Byte lanes 2 and 3 and the byte offset carry no register bits
  logic unused_bus;

  assign unused_bus = ^{apb_pstrb[3:2], apb_paddr[1:0], apb_pwdata[31:12], apb_pwdata[3:2]};

endmodule
