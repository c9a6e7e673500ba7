// ----------------------------------------------------------------------------
// pcs_block_lock.sv : parallel block lock and mode detection
// ----------------------------------------------------------------------------

module pcs_block_lock #(
  parameter int LOCK_OFFSETS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              in_valid,
  input  logic [31:0]       in_data,
  input  logic [31:0]       in_previous,
  input  logic              drop,
  output logic              locked,
  output logic              mode,
  output logic signed [8:0] block_start_next
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int TBT3_OFFSETS = 66;
  localparam int USB4_OFFSETS = 132;
  localparam int CANDIDATES   = TBT3_OFFSETS + USB4_OFFSETS;
  localparam int BAD_TO_DROP  = 16;

  localparam int         LAST_GROUP = ((CANDIDATES - 1) / LOCK_OFFSETS) * LOCK_OFFSETS;
  localparam logic [7:0] LAST_BASE  = 8'(LAST_GROUP);

  // ==========================================================================
  // Header rules at every end bit of the word
  // ==========================================================================
  logic [63:0] window;
  logic [31:0] tbt3_good;
  logic [31:0] usb4_good;

  assign window = {in_data, in_previous};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      tbt3_good[i] = window[31 + i] ^ window[32 + i];
      usb4_good[i] = (window[29 + i] == window[30 + i]) & (window[31 + i] == window[32 + i]) &
                     (window[29 + i] != window[31 + i]);
    end
  end

  // ==========================================================================
  // Candidate group
  // ==========================================================================
  localparam logic [6:0] TBT3_STEP = 7'(LOCK_OFFSETS % TBT3_OFFSETS);
  localparam logic [6:0] TBT3_WRAP = 7'((TBT3_OFFSETS - (LAST_GROUP % TBT3_OFFSETS)) % TBT3_OFFSETS);
  localparam logic [7:0] USB4_STEP = 8'(LOCK_OFFSETS % USB4_OFFSETS);
  localparam logic [7:0] USB4_WRAP = 8'((USB4_OFFSETS - (LAST_GROUP % USB4_OFFSETS)) % USB4_OFFSETS);

  logic       load;
  logic [7:0] base;
  logic [7:0] base_next;
  logic       advance;
  logic       all_failed;
  logic       lose;
  logic       lost;

  assign base_next = (base == LAST_BASE) ? 8'd0 : base + 8'(LOCK_OFFSETS);
  assign advance   = !load & !locked & (all_failed | lost);

  // Start of the first candidate's next header, counted from the next word.
  // Each value is also kept one word ahead. Every outcome of phy_valid and
  // of a group move is prepared from registers, so the late controls only
  // select among them.
  logic [6:0] tbt3_start;
  logic [6:0] tbt3_start_ahead;
  logic [7:0] usb4_start;
  logic [7:0] usb4_start_ahead;
  logic [6:0] tbt3_step;
  logic [7:0] usb4_step;

  assign tbt3_step = (base == LAST_BASE) ? TBT3_WRAP : TBT3_STEP;
  assign usb4_step = (base == LAST_BASE) ? USB4_WRAP : USB4_STEP;

  function automatic logic [6:0] tbt3_add(logic [6:0] value, logic [6:0] step);
    logic [7:0] sum;
    sum = {1'b0, value} + {1'b0, step};
    return (sum >= 8'd66) ? 7'(sum - 8'd66) : sum[6:0];
  endfunction

  function automatic logic [7:0] usb4_add(logic [7:0] value, logic [7:0] step);
    logic [8:0] sum;
    sum = {1'b0, value} + {1'b0, step};
    return (sum >= 9'd132) ? 8'(sum - 9'd132) : sum[7:0];
  endfunction

  // Header end of a candidate from the group start, with the header length
  // folded into the offset and the limit
  function automatic logic [7:0] load_end(logic [7:0] start, logic [7:0] offset, logic [7:0] limit,
                                          logic [7:0] period);
    logic [7:0] sum;
    sum = start + offset;
    return (sum >= limit) ? sum - period : sum;
  endfunction

  // Outcomes, indexed by {advance, in_valid}
  logic [6:0] tbt3_outcome       [4];
  logic [6:0] tbt3_outcome_ahead [4];
  logic [7:0] usb4_outcome       [4];
  logic [7:0] usb4_outcome_ahead [4];

  always_comb begin
    tbt3_outcome[0] = tbt3_start;
    tbt3_outcome[1] = tbt3_start_ahead;
    tbt3_outcome[2] = tbt3_add(tbt3_start, tbt3_step);
    tbt3_outcome[3] = tbt3_add(tbt3_start_ahead, tbt3_step);
    usb4_outcome[0] = usb4_start;
    usb4_outcome[1] = usb4_start_ahead;
    usb4_outcome[2] = usb4_add(usb4_start, usb4_step);
    usb4_outcome[3] = usb4_add(usb4_start_ahead, usb4_step);
    for (int i = 0; i < 4; i++) begin
      tbt3_outcome_ahead[i] = tbt3_add(tbt3_outcome[i], 7'd34);
      usb4_outcome_ahead[i] = usb4_add(usb4_outcome[i], 8'd100);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbt3_start       <= 7'd0;
      tbt3_start_ahead <= 7'd34;
      usb4_start       <= 8'd66;
      usb4_start_ahead <= 8'd34;
    end else begin
      tbt3_start       <= tbt3_outcome[{advance, in_valid}];
      tbt3_start_ahead <= tbt3_outcome_ahead[{advance, in_valid}];
      usb4_start       <= usb4_outcome[{advance, in_valid}];
      usb4_start_ahead <= usb4_outcome_ahead[{advance, in_valid}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b1;
      base <= 8'd0;
    end else if (load) begin
      load <= 1'b0;
    end else if (advance) begin
      load <= 1'b1;
      base <= base_next;
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================
  logic                    candidate_clk;
  logic [LOCK_OFFSETS-1:0] active;
  logic [LOCK_OFFSETS-1:0] candidate_usb4;
  logic [LOCK_OFFSETS-1:0] pass;
  logic [7:0]              candidate_distance [LOCK_OFFSETS];

  assign all_failed = (active == '0);

  // Candidates stop while locked. Reset and group load keep the clock so that
  // both are seen.
  pcs_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (!locked | load | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (candidate_clk)
  );

  for (genvar slot = 0; slot < LOCK_OFFSETS; slot++) begin : g_candidate
    logic [8:0] identifier;
    logic [7:0] load_distance;
    logic [7:0] tbt3_load;
    logic [7:0] tbt3_load_ahead;
    logic [7:0] usb4_load;
    logic [7:0] usb4_load_ahead;

    assign identifier = {1'b0, base} + 9'(slot);

    // Header end of this candidate for both outcomes of phy_valid
    assign tbt3_load       = load_end(8'(tbt3_start), 8'(slot + 1), 8'd67, 8'd66);
    assign tbt3_load_ahead = load_end(8'(tbt3_start_ahead), 8'(slot + 1), 8'd67, 8'd66);
    assign usb4_load       = load_end(usb4_start, 8'(slot + 3), 8'd135, 8'd132);
    assign usb4_load_ahead = load_end(usb4_start_ahead, 8'(slot + 3), 8'd135, 8'd132);

    always_comb begin
      if (identifier >= 9'(TBT3_OFFSETS)) begin
        load_distance = in_valid ? usb4_load_ahead : usb4_load;
      end else begin
        load_distance = in_valid ? tbt3_load_ahead : tbt3_load;
      end
    end

    pcs_lock_candidate u_candidate (
      .clk           (candidate_clk),
      .rst_n         (rst_n),
      .load          (load),
      .load_enable   (identifier < 9'(CANDIDATES)),
      .load_usb4     (identifier >= 9'(TBT3_OFFSETS)),
      .load_distance (load_distance),
      .in_valid      (in_valid),
      .tbt3_good     (tbt3_good),
      .usb4_good     (usb4_good),
      .active        (active[slot]),
      .usb4          (candidate_usb4[slot]),
      .pass          (pass[slot]),
      .distance_next (candidate_distance[slot])
    );
  end

  // First passing candidate. The pass vector is registered, the first
  // passing slot is picked in the next cycle and its distance taken in the
  // cycle after, while the candidates go on counting words. Header check,
  // priority and distance choice thus each get a cycle of their own.
  logic [LOCK_OFFSETS-1:0] passed;
  logic [LOCK_OFFSETS-1:0] first_pass;
  logic [LOCK_OFFSETS-1:0] winner;
  logic                    winner_usb4;
  logic [7:0]              winner_distance;

  always_ff @(posedge clk) begin
    if (!rst_n | locked | load | advance) begin
      passed <= '0;
    end else begin
      passed <= pass;
    end
  end

  assign first_pass[0] = passed[0];

  for (genvar slot = 1; slot < LOCK_OFFSETS; slot++) begin : g_first_pass
    assign first_pass[slot] = passed[slot] & !(|passed[slot-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n | locked | load) begin
      winner <= '0;
    end else begin
      winner <= first_pass;
    end
  end

  assign winner_usb4 = |(winner & candidate_usb4);

  always_comb begin
    winner_distance = 8'd0;
    for (int slot = 0; slot < LOCK_OFFSETS; slot++) begin
      winner_distance = winner_distance | ({8{winner[slot]}} & candidate_distance[slot]);
    end
  end

  // ==========================================================================
  // Locked header tracking
  // ==========================================================================
  logic [7:0]  tracker_distance;
  logic [7:0]  tracker_distance_next;
  logic        tracker_here;
  logic        tracker_bad;
  logic [63:0] bad_history;
  logic [6:0]  bad_count;
  logic [6:0]  bad_count_next;

  assign tracker_here   = locked & in_valid & (tracker_distance[7:5] == 3'd0);
  assign tracker_bad    = mode ? !usb4_good[tracker_distance[4:0]] : !tbt3_good[tracker_distance[4:0]];
  assign bad_count_next = bad_count + 7'(tracker_bad) - 7'(bad_history[63]);
  assign lose           = locked & (drop | (tracker_here & (bad_count_next >= 7'(BAD_TO_DROP))));

  always_comb begin
    if (!in_valid) begin
      tracker_distance_next = tracker_distance;
    end else if (tracker_distance[7:5] == 3'd0) begin
      tracker_distance_next = mode ? tracker_distance + 8'd100 : tracker_distance + 8'd34;
    end else begin
      tracker_distance_next = tracker_distance - 8'd32;
    end
  end

  // A lost grid moves the hunt on to the next group one cycle later, which
  // keeps the header check out of the group arithmetic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      lost <= lose;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      mode   <= 1'b0;
    end else if (lose) begin
      locked <= 1'b0;
    end else if (!locked & (winner != '0)) begin
      locked <= 1'b1;
      mode   <= winner_usb4;
    end
  end

  always_ff @(posedge clk) begin
    if (!locked) begin
      tracker_distance <= winner_distance;
    end else begin
      tracker_distance <= tracker_distance_next;
    end
  end

  // Bad headers over the last 64
  logic history_clk;

  pcs_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (!locked | tracker_here | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n | !locked) begin
      bad_history <= '0;
      bad_count   <= 7'd0;
    end else begin
      bad_history <= {bad_history[62:0], tracker_bad};
      bad_count   <= bad_count_next;
    end
  end

  // ==========================================================================
  // Block start for the aligner
  // ==========================================================================
  // The header can end in the first bits of the next word, so the start may
  // lie up to three bits before it.
  assign block_start_next = $signed({1'b0, tracker_distance_next}) - (mode ? 9'sd3 : 9'sd1);

endmodule
