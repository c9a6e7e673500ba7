// ----------------------------------------------------------------------------
// pcs_stream_checker.sv : one lane's output against the model's vectors
// ----------------------------------------------------------------------------

module pcs_stream_checker (
  input  logic        clk,
  input  logic        enable,
  input  logic        in_present,
  input  int          in_index,
  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic [2:0]  out_type,
  input  logic        out_cw_start,
  input  logic        lock_gained,
  input  logic        flow_break,
  input  logic        relock_window,
  input  logic        derive_start,
  output int          delivered_count,
  output int          last_delivered,
  output longint      last_word0_edge
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int MAX_CYCLES    = 1 << 20;
  localparam int MAX_CODEWORDS = 8192;
  localparam int WORDS         = 47;
  localparam int LINES         = 49;
  localparam int RELOCK_GAP    = 64;

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [35:0] in_words  [MAX_CYCLES];
  logic [35:0] exp_words [MAX_CODEWORDS * LINES];
  logic [31:0] meta      [64];
  logic [31:0] cw_records [MAX_CODEWORDS];
  int          marker_cycle [MAX_CODEWORDS];

  int    lane_number;
  string case_name;
  int    cycles;
  int    codewords;
  int    loaded = 0;

  // ==========================================================================
  // Settings
  // ==========================================================================
  int latency_bound = 15;
  int require_burst = 1;
  int first_either  = 0;
  int open_until_relock = 0;

  // ==========================================================================
  // Tracking state
  // ==========================================================================
  longint edge_count = 0;
  longint marker_edge [MAX_CODEWORDS];
  longint delivered_edge [MAX_CODEWORDS];
  int     correct_words [MAX_CODEWORDS];
  int     floor_index = 0;
  int     latest_marker = -1;

  int     word_count = -1;
  longint word0_edge = 0;
  int     current_index;
  int     search_mode;
  int     alternative;
  logic [35:0] captured [WORDS];

  int     last_index = -1;
  int     first_index = -1;
  int     seq_break;
  int     alt_due;
  int     idle_run;
  int     gap_seen;
  int     relock_open;
  int     uncorrectable_run;
  int     restart_open;

  // ==========================================================================
  // Results
  // ==========================================================================
  int errors = 0;
  int delivered = 0;
  int relocks = 0;
  int unlisted = 0;
  int max_latency = 0;
  int max_latency_mode [2] = '{0, 0};
  int corrected_expected = 0;
  int uncorrectable_expected = 0;

  assign delivered_count = delivered;
  assign last_delivered  = last_index;
  assign last_word0_edge = word0_edge;


  // ==========================================================================
  // Loading
  // ==========================================================================
  function automatic int file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load(string name, int lane);
    string path;
    int    count;

    case_name   = name;
    lane_number = lane;
    for (int i = 0; i < 64; i++) meta[i] = '0;

    path = $sformatf("tests/cases/%s/meta.hex", name);
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    $readmemh(path, meta);
    cycles    = int'(meta[0]);
    codewords = int'(meta[1]);
    if (cycles > MAX_CYCLES || codewords > MAX_CODEWORDS) begin
      fail($sformatf("case %s too long for the bench (%0d cycles, %0d codewords)", name, cycles, codewords));
      return;
    end

    path = $sformatf("tests/cases/%s/lane%0d_in.hex", name, lane);
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    $readmemh(path, in_words, 0, cycles - 1);

    path = $sformatf("tests/cases/%s/lane%0d_exp.hex", name, lane);
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    if (codewords > 0) $readmemh(path, exp_words, 0, codewords * LINES - 1);

    path = $sformatf("tests/cases/%s/lane%0d_cw.hex", name, lane);
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    if (codewords > 0) $readmemh(path, cw_records, 0, codewords - 1);

    // Codeword k ends in the k-th marked word
    count = 0;
    for (int c = 0; c < cycles; c++) begin
      if (in_words[c][33] && in_words[c][32]) begin
        if (count < codewords && int'(cw_records[count][31:12]) != c)
          fail($sformatf("lane %0d: codeword %0d ends in cycle %0d, its record says %0d", lane, count, c, cw_records[count][31:12]));
        if (count < MAX_CODEWORDS) marker_cycle[count] = c;
        count++;
      end
    end
    if (count != codewords) fail($sformatf("lane %0d: %0d end markers in the input, meta says %0d codewords", lane, count, codewords));
    loaded = 1;
    restart(0);
  endtask

  function automatic logic [35:0] input_word(int index);
    if (index < 0 || index >= cycles) return '0;
    return in_words[index];
  endfunction

  // Codewords whose last bit lies before a cycle of the case
  function automatic int markers_before(int index);
    int low;
    int high;
    int middle;
    low  = 0;
    high = codewords;
    while (low < high) begin
      middle = (low + high) / 2;
      if (marker_cycle[middle] < index) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // Segments: lane 0 may hold several link starts, other lanes hold one
  function automatic int segment_count();
    if (lane_number != 0 || meta[16] == 0) return 1;
    return int'(meta[16]);
  endfunction

  function automatic int segment_start(int segment);
    if (lane_number != 0 || meta[16] == 0) return 0;
    return int'(meta[17 + 2 * segment]);
  endfunction

  function automatic int segment_reset(int segment);
    if (lane_number != 0 || meta[16] == 0) return 0;
    return int'(meta[18 + 2 * segment][0]);
  endfunction

  function automatic int segment_mode(int segment);
    if (lane_number != 0 || meta[16] == 0) return int'(meta[13][lane_number]);
    return int'(meta[18 + 2 * segment][1]);
  endfunction

  function automatic int cycle_mode(int cycle);
    int mode;
    mode = segment_mode(0);
    for (int i = 1; i < segment_count(); i++) begin
      if (cycle >= segment_start(i)) mode = segment_mode(i);
    end
    return mode;
  endfunction

  function automatic int codeword_mode(int k);
    return cycle_mode(marker_cycle[k]);
  endfunction

  // Listed codewords whose last bit went in but which are not out yet
  function automatic int pending_codewords();
    int count;
    count = 0;
    for (int k = last_index + 1; k <= latest_marker; k++) begin
      if (k >= floor_index && marker_edge[k] >= 0) count++;
    end
    return count;
  endfunction

  // Delivered codewords of a status whose count event, which lies between
  // the last bit and word 0 out, falls inside a window for certain (inner)
  // or may fall inside it (outer)
  function automatic int status_between(int status, longint from_edge, longint to_edge, int outer);
    int count;
    int out;
    int coming;
    count = 0;
    for (int k = floor_index; k <= latest_marker && k < codewords; k++) begin
      if (codeword_status(k) == status && marker_edge[k] >= 0) begin
        out    = (delivered_edge[k] >= 0) ? 1 : 0;
        coming = (!out && k > last_index) ? 1 : 0;
        if (outer != 0 && (out && delivered_edge[k] >= from_edge || coming) && marker_edge[k] <= to_edge) count++;
        if (outer == 0 && out && marker_edge[k] >= from_edge && delivered_edge[k] <= to_edge) count++;
      end
    end
    return count;
  endfunction

  // Latest case cycle by which a codeword hunt that starts at a case cycle
  // must find lock. The candidate at the true start recurs every round of
  // 25 TBT3 or 13 USB4 codewords, and a candidate on a codeword with errors
  // fails, so for every first true candidate the first clean one in its
  // progression is taken, and the worst of those. Returns -1 past the case.
  function automatic int hunt_deadline(int start_cycle, int latency);
    int first;
    int period;
    int worst;
    int k;
    first  = markers_before(start_cycle);
    period = (cycle_mode(start_cycle) == 0) ? 25 : 13;
    worst  = 0;
    for (int j = 0; j <= period; j++) begin
      k = first + 1 + j;
      while (k < codewords && codeword_status(k) != 0) k += period;
      if (k >= codewords) return -1;
      if (k > worst) worst = k;
    end
    return marker_cycle[worst] + latency;
  endfunction

  // Case cycle after which a hunt that started at a case cycle has failed
  // two full rounds, so block lock must have been dropped
  function automatic int two_round_limit(int start_cycle, int latency);
    int k;
    k = markers_before(start_cycle) + 1 + 2 * ((cycle_mode(start_cycle) == 0) ? 25 : 13) + 1;
    if (k >= codewords) return -1;
    return marker_cycle[k] + latency;
  endfunction

  // End markers of listed codewords at the pins within a window
  function automatic int markers_between(longint from_edge, longint to_edge);
    int count;
    count = 0;
    for (int k = floor_index; k <= latest_marker && k < codewords; k++) begin
      if (marker_edge[k] >= from_edge && marker_edge[k] <= to_edge) count++;
    end
    return count;
  endfunction

  // Uncorrectable codewords in a row whose last bit is in but which are not out
  function automatic int pending_uncorrectable();
    int count;
    count = 0;
    for (int k = last_index + 1; k <= latest_marker; k++) begin
      if (k >= floor_index && marker_edge[k] >= 0 && codeword_status(k) == 2) count++;
      else break;
    end
    return count;
  endfunction

  // Decoder status of codeword k: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int codeword_status(int k);
    return int'(cw_records[k][9:8]);
  endfunction

  // ==========================================================================
  // Control from the bench
  // ==========================================================================
  // A bonded lane's first codeword after lock may be dropped by the deskew,
  // so the first one out may carry either set of words 0 and 1.
  task automatic configure(int bound, int burst, int either);
    latency_bound = bound;
    require_burst = burst;
    first_either  = either;
  endtask

  // Start again after a reset or a jump in the replayed stream; no codeword
  // ending before the first index can be delivered any more.
  task automatic restart(int first_cycle);
    floor_index   = loaded ? markers_before(first_cycle) : 0;
    for (int k = floor_index; k < MAX_CODEWORDS; k++) begin
      marker_edge[k]    = -1;
      delivered_edge[k] = -1;
      correct_words[k]  = 0;
    end
    latest_marker = floor_index - 1;
    word_count    = -1;
    last_index    = -1;
    first_index   = -1;
    seq_break     = 1;
    alt_due       = 1;
    idle_run      = 0;
    gap_seen      = 0;
    relock_open   = 0;
    restart_open  = 0;
    uncorrectable_run = 0;
  endtask

  // The link starts again without a reset: frames of the old codeword grid
  // may come out until codeword lock is found on the new stream.
  task automatic link_restart();
    restart_open = 1;
    seq_break    = 1;
  endtask

  // Without a lock_gained input, the first codeword found after a relock
  // gap ends the open period of a link restart
  task automatic close_on_relock(int enable_close);
    open_until_relock = enable_close;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR: lane %0d: %s", lane_number, message);
  endtask

  // ==========================================================================
  // Matching of a whole codeword
  // ==========================================================================
  // Words 0 and 1 of codeword k: normal (0), first after lock (1)
  function automatic logic [35:0] expected_word(int k, int w, int first_after_lock);
    if (w < 2 && first_after_lock != 0) return exp_words[k * LINES + WORDS + w];
    return exp_words[k * LINES + w];
  endfunction

  // Either set of words 0 and 1 is taken when alternative is 2
  function automatic int words_match(int k, int alternative_mode);
    int first_after_lock;
    for (int set = 0; set < 2; set++) begin
      first_after_lock = (alternative_mode == 2) ? set : alternative_mode;
      if (alternative_mode != 2 && set == 1) return 0;
      begin : compare
        int same;
        same = 1;
        for (int w = 0; w < WORDS; w++) begin
          if (captured[w] != expected_word(k, w, first_after_lock)) same = 0;
        end
        if (same) return 1;
      end
    end
    return 0;
  endfunction

  task automatic report_mismatch(int k, int alternative_mode);
    int shown;
    int first_after_lock;
    first_after_lock = (alternative_mode != 0) ? 1 : 0;
    shown = 0;
    for (int w = 0; w < WORDS && shown < 4; w++) begin
      if (captured[w] != expected_word(k, w, first_after_lock)) begin
        if (errors <= 30) $display("  lane %0d codeword %0d word %0d: got %09h expected %09h",
                                   lane_number, k, w, captured[w], expected_word(k, w, first_after_lock));
        shown++;
      end
    end
  endtask

  task automatic finish_codeword();
    int found;
    int latency;
    if ($test$plusargs("verbose") && delivered < 3)
      $display("lane %0d: codeword out at edge %0d, search %0d, alternative %0d, last %0d, latest marker %0d",
               lane_number, word0_edge, search_mode, alternative, last_index, latest_marker);

    found = -1;
    if (search_mode) begin
      for (int k = latest_marker; k > last_index && k >= floor_index; k--) begin
        if (found < 0 && words_match(k, alternative)) found = k;
      end
      if (found < 0 && restart_open && !alternative) begin
        unlisted++;
        seq_break = 1;
        return;
      end
      // A frame whose last word was dropped at the pins can still decode to
      // the listed codeword when the loss falls in its parity
      if (found >= 0 && marker_edge[found] < 0 && restart_open) begin
        unlisted++;
        seq_break = 1;
        return;
      end
      if (found < 0) begin
        fail($sformatf("codeword delivered at edge %0d matches no transmitted codeword after %0d", word0_edge, last_index));
        if (latest_marker > last_index && latest_marker >= floor_index) report_mismatch(latest_marker, alternative);
        seq_break = 1;
        return;
      end
      correct_words[found] = WORDS;
    end else begin
      found = current_index;
    end

    latency = int'(word0_edge - marker_edge[found]);
    if (latency > max_latency) max_latency = latency;
    if (latency > max_latency_mode[codeword_mode(found)]) max_latency_mode[codeword_mode(found)] = latency;
    if (latency > latency_bound)
      fail($sformatf("codeword %0d: latency %0d cycles, bound %0d", found, latency, latency_bound));

    if (relock_open && alternative != 0) relocks++;
    if (relock_open && alternative != 0 && open_until_relock != 0) restart_open = 0;
    relock_open = 0;
    if (first_index < 0) first_index = found;
    last_index = found;
    delivered_edge[found] = word0_edge;
    delivered++;
    if (codeword_status(found) == 2) uncorrectable_expected++;
    uncorrectable_run = (codeword_status(found) == 2) ? uncorrectable_run + 1 : 0;
    if (codeword_status(found) == 1) corrected_expected++;
  endtask

  // ==========================================================================
  // Per-cycle checking
  // ==========================================================================
  always @(posedge clk) begin
    int k;
    logic [35:0] got;
    logic [35:0] want;
    logic start;

    edge_count++;

    // End markers at the PHY pins
    if (loaded && in_present && in_index >= 0 && in_index < cycles) begin
      if (in_words[in_index][33] && in_words[in_index][32]) begin
        k = markers_before(in_index);
        if (k >= floor_index) begin
          marker_edge[k] = edge_count;
          if (k > latest_marker) latest_marker = k;
        end
      end
    end

    if (lock_gained) begin
      alt_due      = 1;
      restart_open = 0;
    end
    if (flow_break) seq_break = 1;
    if (!relock_window) gap_seen = 0;

    if (enable && loaded) begin
      // East pins carry no codeword start: the first word after a whole codeword is word 0
      start = derive_start ? (word_count < 0) : out_cw_start;
      got   = {start, out_type, out_data};

      // Gap before a relocked codeword
      if (out_valid) idle_run = 0;
      else if (idle_run < RELOCK_GAP) idle_run++;
      if (relock_window && idle_run == RELOCK_GAP && !gap_seen) begin
        alt_due     = 1;
        seq_break   = 1;
        gap_seen    = 1;
        relock_open = 1;
      end

      if (out_valid && start) begin
        if (word_count >= 0) fail($sformatf("codeword cut short after %0d words at edge %0d", word_count + 1, edge_count));
        word_count  = 0;
        word0_edge  = edge_count;
        captured[0] = got;
        search_mode = (last_index < 0 || seq_break || alt_due || restart_open) ? 1 : 0;
        alternative = alt_due ? (first_either ? 2 : 1) : 0;
        current_index = last_index + 1;
        if (!search_mode && uncorrectable_run >= 4)
          fail($sformatf("codeword lock kept after %0d uncorrectable codewords in a row", uncorrectable_run));
        if (search_mode) uncorrectable_run = 0;
        seq_break   = 0;
        alt_due     = 0;
        if (!search_mode && (current_index >= codewords || marker_edge[current_index] < 0)) begin
          fail($sformatf("codeword %0d delivered at edge %0d before its last bit was sent", current_index, edge_count));
          search_mode = 1;
        end
      end else if (out_valid) begin
        if (word_count < 0) begin
          fail($sformatf("output word without a codeword start at edge %0d", edge_count));
        end else if (word_count >= WORDS - 1) begin
          fail($sformatf("more than %0d words in one codeword at edge %0d", WORDS, edge_count));
        end else begin
          word_count++;
          captured[word_count] = got;
        end
      end else if (word_count >= 0 && require_burst) begin
        fail($sformatf("output valid fell after word %0d of a codeword at edge %0d", word_count, edge_count));
        word_count = -1;
        seq_break  = 1;
      end

      // Word-by-word comparison while in sequence
      if (out_valid && word_count >= 0 && !search_mode) begin
        want = exp_words[current_index * LINES + word_count];
        if (got == want) begin
          correct_words[current_index]++;
        end else begin
          fail($sformatf("codeword %0d word %0d at edge %0d: got %09h expected %09h",
                                     current_index, word_count, edge_count, got, want));
        end
      end

      if (out_valid && word_count == WORDS - 1) begin
        finish_codeword();
        word_count = -1;
      end

      // Next codeword overdue while in sequence
      if (!seq_break && !alt_due && !restart_open && last_index >= 0 && word_count < 0 && last_index + 1 < codewords) begin
        if (marker_edge[last_index + 1] >= 0 && edge_count - marker_edge[last_index + 1] > longint'(latency_bound)) begin
          fail($sformatf("codeword %0d not delivered within %0d cycles of its last bit", last_index + 1, latency_bound));
          seq_break = 1;
        end
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  // Words of codewords from the first delivered one to the last that had to
  // be out by now, less those that came out correct
  function automatic longint lost_words();
    longint lost;
    int     last_due;
    lost = 0;
    if (first_index < 0) return longint'(WORDS) * longint'(codewords);
    last_due = first_index;
    for (int k = first_index; k <= latest_marker; k++) begin
      if (marker_edge[k] >= 0 && edge_count - marker_edge[k] > longint'(latency_bound) + 1) last_due = k;
    end
    for (int k = first_index; k <= last_due; k++) lost += longint'(WORDS - correct_words[k]);
    return lost;
  endfunction

endmodule
