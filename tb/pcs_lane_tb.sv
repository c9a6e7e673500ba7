// ----------------------------------------------------------------------------
// pcs_lane_tb.sv : self-checking testbench of the lane partition
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pcs_lane_tb;

  // ==========================================================================
  // Bounds from the specification
  // ==========================================================================
  localparam int LATENCY_BOUND = 15;
  localparam int TBT3          = 0;
  localparam int USB4          = 1;
  localparam int RESET_CYCLES  = 8;
  localparam int DRAIN_CYCLES  = 64;
  localparam int HOLD_EXIT     = LATENCY_BOUND + 1;

  // Block hunt as built (LOCK_OFFSETS of pcs_lane)
  localparam int LOCK_OFFSETS  = 33;
  localparam int CANDIDATES    = 198;
  localparam int GOOD_TO_LOCK  = 64;
  localparam int HUNT_ROUNDS   = 3;
  localparam int LOAD_DELAYS   = 5;
  localparam int REPORT_DELAYS = 9;

  // Block hunt at the smallest LOCK_OFFSETS (8): 25 groups of candidates,
  // each group given up to 64 headers of the longer USB4 block, then 64 good
  // headers at the true offset. The codeword hunt is bounded case by case.
  localparam int BLOCK_HUNT_WORDS = (25 * 64 * 132 + 64 * 132) / 32;

  // ==========================================================================
  // Clock and pins
  // ==========================================================================
  real         period_ns;
  logic        core_clk;
  logic        core_rst_n;
  logic [31:0] phy_data;
  logic        phy_valid;
  logic        cw_hold;
  logic [31:0] out_data;
  logic        out_valid;
  logic [2:0]  out_type;
  logic        out_cw_start;
  logic        stat_block_lock;
  logic        stat_cw_lock;
  logic        stat_mode;
  logic        stat_corrected;
  logic        stat_uncorrectable;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  pcs_lane dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .phy_data           (phy_data),
    .phy_valid          (phy_valid),
    .cw_hold            (cw_hold),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_type           (out_type),
    .out_cw_start       (out_cw_start),
    .stat_block_lock    (stat_block_lock),
    .stat_cw_lock       (stat_cw_lock),
    .stat_mode          (stat_mode),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Checker
  // ==========================================================================
  logic in_present;
  int   in_index;
  logic checking;
  logic lock_previous;
  logic lock_gained;
  logic flow_break;

  assign lock_gained = checking && stat_cw_lock && !lock_previous;
  assign flow_break  = !checking || !stat_cw_lock || cw_hold;

  pcs_stream_checker u_check (
    .clk           (core_clk),
    .enable        (checking),
    .in_present    (in_present),
    .in_index      (in_index),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_type      (out_type),
    .out_cw_start  (out_cw_start),
    .lock_gained   (lock_gained),
    .flow_break    (flow_break),
    .relock_window   (1'b0),
    .derive_start    (1'b0),
    .delivered_count (),
    .last_delivered  (),
    .last_word0_edge ()
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string  case_list;
  string  test_name;
  string  case_name;
  int     lock_segment;
  int     lock_trials;
  int     errors;
  int     worst_latency [2];
  int     worst_lock [2];
  int     mode_seen [2];
  longint edge_count;
  longint reset_edge;
  longint hold_rise_edge;
  longint hold_seen_edge;
  longint cw_lock_edge;
  longint block_low_edge;
  logic   reset_previous;
  logic   hold_previous;
  logic   block_previous;
  logic   mode_previous;
  logic   corrected_previous;
  logic   uncorrectable_previous;
  int     corrected_pulses;
  int     uncorrectable_pulses;
  int     delivered_seen;
  int     unlock_words;
  int     block_words;
  int     block_reported;
  int     hunt_deadline;
  int     round_limit;
  int     corrected_at_start;
  int     uncorrectable_at_start;
  int     pulses_checked;
  int     after_reset;
  int     link_restarts;
  longint first_valid;
  longint last_valid;
  longint valid_words;
  longint total_lost;
  real    lowest_gbps;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR: %s", message);
  endtask

  // ==========================================================================
  // Block hunt model
  // ==========================================================================
  // The hunt rules give the cycle of the 64th good header that wins block
  // lock after a reset. The cycles from the last failing header to the next
  // group load, and from the winning header to stat_block_lock, are not
  // specified. Each is taken as a fixed delay (0 to 4 and 0 to 8 cycles), and
  // every lock of a run must fit one and the same pair of delays.
  int     hunt_word [$];
  int     hunt_start;
  int     hunt_prediction [LOAD_DELAYS];
  logic   hunt_fit [LOAD_DELAYS][REPORT_DELAYS];
  logic   hunt_pending;
  int     hunt_clock;
  int     hunt_checked;
  int     hunt_skipped;

  function automatic logic hunt_bit(int n);
    logic [35:0] word;
    word = u_check.input_word(hunt_word[n / 32]);
    return word[n % 32];
  endfunction

  function automatic logic header_good(int usb4, int n);
    if (usb4 == 0) return hunt_bit(n) != hunt_bit(n + 1);
    return hunt_bit(n) == hunt_bit(n + 1) && hunt_bit(n + 2) == hunt_bit(n + 3) && hunt_bit(n) != hunt_bit(n + 2);
  endfunction

  // First valid word at or after a case cycle
  function automatic int hunt_word_from(int cycle);
    int low;
    int high;
    int middle;
    low  = 0;
    high = hunt_word.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (hunt_word[middle] < cycle) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // Case cycle in which a candidate loaded at a case cycle fails or passes,
  // -1 if the words run out first
  function automatic int candidate_outcome(int candidate, int load_cycle, output logic passed);
    int usb4;
    int offset;
    int block;
    int length;
    int first_bit;
    int header;
    int last_bit;
    usb4      = (candidate >= 66) ? 1 : 0;
    offset    = usb4 ? candidate - 66 : candidate;
    block     = usb4 ? 132 : 66;
    length    = usb4 ? 4 : 2;
    passed    = 1'b0;
    first_bit = 32 * hunt_word_from(load_cycle);
    header    = (first_bit > offset) ? (first_bit - offset + block - 1) / block : 0;
    last_bit  = 0;
    for (int good = 0; good < GOOD_TO_LOCK; good++) begin
      last_bit = offset + (header + good) * block + length - 1;
      if (last_bit / 32 >= hunt_word.size()) return -1;
      if (!header_good(usb4, last_bit - length + 1)) return hunt_word[last_bit / 32];
    end
    passed = 1'b1;
    return hunt_word[last_bit / 32];
  endfunction

  // Case cycle of the winning header, or -1 if the words run out first
  function automatic int predict_block_lock(int load_delay);
    int   base;
    int   load_cycle;
    int   lock;
    int   group_end;
    int   outcome;
    int   unknown;
    logic passed;
    base       = 0;
    load_cycle = hunt_start;
    for (int group = 0; group < HUNT_ROUNDS * ((CANDIDATES + LOCK_OFFSETS - 1) / LOCK_OFFSETS); group++) begin
      lock      = -1;
      group_end = -1;
      unknown   = 0;
      for (int candidate = base; candidate < base + LOCK_OFFSETS && candidate < CANDIDATES; candidate++) begin
        outcome = candidate_outcome(candidate, load_cycle, passed);
        if (outcome < 0) unknown = 1;
        else if (passed && (lock < 0 || outcome < lock)) lock = outcome;
        else if (!passed && outcome > group_end) group_end = outcome;
      end
      if (lock >= 0) return lock;
      if (unknown) return -1;
      load_cycle = group_end + 1 + load_delay;
      base       = (base + LOCK_OFFSETS >= CANDIDATES) ? 0 : base + LOCK_OFFSETS;
    end
    return -1;
  endfunction

  // Called with the release of reset, the word at start being the first
  // at the pins; stop ends the words of this link start
  task automatic plan_block_hunt(int start, int stop);
    hunt_word.delete();
    hunt_start = start;
    for (int index = start; index < stop && index < u_check.cycles; index++) begin
      if (u_check.input_word(index)[32]) hunt_word.push_back(index);
    end
    hunt_pending = 1'b1;
    for (int delay = 0; delay < LOAD_DELAYS; delay++) begin
      hunt_prediction[delay] = predict_block_lock(delay);
      if (hunt_prediction[delay] < 0) hunt_pending = 1'b0;
    end
    if (!hunt_pending) hunt_skipped++;
  endtask

  function automatic int hunt_latest();
    int latest;
    latest = -1;
    for (int delay = 0; delay < LOAD_DELAYS; delay++) begin
      for (int report = 0; report < REPORT_DELAYS; report++) begin
        if (hunt_fit[delay][report] && hunt_prediction[delay] + report > latest) latest = hunt_prediction[delay] + report;
      end
    end
    return latest;
  endfunction

  task automatic check_block_hunt();
    int fits;
    fits = 0;
    for (int delay = 0; delay < LOAD_DELAYS; delay++) begin
      for (int report = 0; report < REPORT_DELAYS; report++) begin
        if (hunt_prediction[delay] + report != hunt_clock) hunt_fit[delay][report] = 1'b0;
        if (hunt_fit[delay][report]) fits++;
      end
    end
    if (fits == 0) begin
      fail($sformatf("%s: block lock at case cycle %0d, the hunt from case cycle %0d wins at %0d to %0d for load delays 0 to %0d",
                     case_name, hunt_clock, hunt_start, hunt_prediction[0], hunt_prediction[LOAD_DELAYS - 1], LOAD_DELAYS - 1));
      for (int delay = 0; delay < LOAD_DELAYS; delay++) begin
        for (int report = 0; report < REPORT_DELAYS; report++) hunt_fit[delay][report] = 1'b1;
      end
    end
    hunt_checked++;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n && reset_previous) reset_edge = edge_count;
    if (cw_hold && !hold_previous) hold_rise_edge = edge_count;
    if (cw_hold) hold_seen_edge = edge_count;

    // Outputs held in reset
    if (!core_rst_n && edge_count > reset_edge + 1) begin
      if (out_valid || stat_block_lock || stat_cw_lock || stat_corrected || stat_uncorrectable)
        fail($sformatf("output active in reset at edge %0d", edge_count));
    end

    hunt_clock = (in_index >= 0) ? in_index : hunt_clock + 1;

    if (checking) begin
      // Block lock time against the hunt rules
      if (hunt_pending && stat_block_lock && !block_previous) begin
        check_block_hunt();
        hunt_pending = 1'b0;
      end
      if (hunt_pending && hunt_clock > hunt_latest()) begin
        fail($sformatf("%s: no block lock by case cycle %0d, the hunt from case cycle %0d wins at %0d to %0d for load delays 0 to %0d",
                       case_name, hunt_clock, hunt_start, hunt_prediction[0], hunt_prediction[LOAD_DELAYS - 1], LOAD_DELAYS - 1));
        hunt_pending = 1'b0;
      end

      // Mode of each delivered codeword, steady under block lock
      if (u_check.delivered != delivered_seen) begin
        delivered_seen = u_check.delivered;
        if (stat_block_lock && int'(stat_mode) != u_check.codeword_mode(u_check.last_index))
          fail($sformatf("stat_mode %0d while delivering a codeword of mode %0d", stat_mode,
                         u_check.codeword_mode(u_check.last_index)));
      end
      if (stat_block_lock && block_previous && stat_mode != mode_previous)
        fail($sformatf("stat_mode changed under block lock at edge %0d", edge_count));

      // Codeword lock needs block lock
      if (stat_block_lock) block_low_edge = -1;
      else if (block_low_edge < 0) block_low_edge = edge_count;
      if (stat_cw_lock && block_low_edge >= 0 && edge_count - block_low_edge > 4)
        fail($sformatf("codeword lock without block lock at edge %0d", edge_count));

      // No new codeword once codeword lock has been gone for a latency
      if (stat_cw_lock) cw_lock_edge = edge_count;
      if (out_valid && out_cw_start && (cw_lock_edge < 0 || edge_count - cw_lock_edge > LATENCY_BOUND + 1))
        fail($sformatf("codeword start at edge %0d without codeword lock", edge_count));

      // Hold
      if (cw_hold && edge_count - hold_rise_edge > HOLD_EXIT) begin
        if (stat_cw_lock) fail($sformatf("codeword lock kept %0d cycles into cw_hold", edge_count - hold_rise_edge));
        if (out_valid && out_cw_start) fail($sformatf("new codeword at edge %0d during cw_hold", edge_count));
      end

      if (out_cw_start && !out_valid) fail($sformatf("out_cw_start without out_valid at edge %0d", edge_count));

      // Count pulses
      if (stat_corrected && stat_uncorrectable) fail("corrected and uncorrectable in one cycle");
      if (stat_corrected && corrected_previous) fail("stat_corrected longer than one cycle");
      if (stat_uncorrectable && uncorrectable_previous) fail("stat_uncorrectable longer than one cycle");
      if (stat_corrected) corrected_pulses++;
      if (stat_uncorrectable) uncorrectable_pulses++;

      // A codeword's pulse comes no later than its word 0
      if (out_valid && out_cw_start) begin
        corrected_at_start     = corrected_pulses;
        uncorrectable_at_start = uncorrectable_pulses;
      end
      if (u_check.delivered != pulses_checked) begin
        pulses_checked = u_check.delivered;
        if (corrected_at_start < u_check.corrected_expected || uncorrectable_at_start < u_check.uncorrectable_expected)
          fail($sformatf("codeword %0d out at edge %0d before its status pulse (%0d/%0d pulses for %0d/%0d codewords)",
                         u_check.last_index, u_check.word0_edge, corrected_at_start, uncorrectable_at_start,
                         u_check.corrected_expected, u_check.uncorrectable_expected));
      end

      // A candidate passes after 64 good headers, so block lock never comes
      // sooner than 64 blocks of the mode it reports
      if (stat_block_lock && !block_previous && block_words + 1 < (stat_mode ? 64 * 132 : 64 * 66) / 32 - 1)
        fail($sformatf("block lock after %0d valid words, fewer than 64 headers", block_words + 1));

      // Block hunt bound
      if (!stat_block_lock && phy_valid) block_words++;
      if (stat_block_lock) block_words = 0;
      if (block_words > BLOCK_HUNT_WORDS && !block_reported) begin
        fail($sformatf("no block lock after %0d valid words, bound %0d, at case cycle %0d", block_words, BLOCK_HUNT_WORDS, in_index));
        block_reported = 1;
      end
      if (stat_block_lock && !block_previous) block_reported = 0;

      // Codeword hunt deadline, from block lock or from leaving codeword lock
      if (!stat_block_lock || cw_hold || stat_cw_lock) hunt_deadline = -1;
      if (stat_block_lock && !stat_cw_lock && !cw_hold && (!block_previous || lock_previous || hold_previous)) begin
        hunt_deadline = u_check.hunt_deadline(in_index, LATENCY_BOUND);
        if ($test$plusargs("verbose")) $display("codeword hunt from case cycle %0d, deadline %0d", in_index, hunt_deadline);
      end
      if (hunt_deadline >= 0 && in_index > hunt_deadline && !stat_cw_lock) begin
        fail($sformatf("no codeword lock by case cycle %0d", hunt_deadline));
        hunt_deadline = -1;
      end

      // Valid words to lock after a reset, for the log
      if (!stat_cw_lock && phy_valid) unlock_words++;
      if (stat_cw_lock && !lock_previous) begin
        if ($test$plusargs("verbose"))
          $display("codeword lock at case cycle %0d after %0d valid words out of lock", in_index, unlock_words);
        if (after_reset && unlock_words > worst_lock[u_check.cycle_mode(in_index)])
          worst_lock[u_check.cycle_mode(in_index)] = unlock_words;
        unlock_words = 0;
        after_reset  = 0;
      end
      // Codeword lock is only lost after four uncorrectable codewords in a
      // row, through cw_hold, or with block lock after a link restart
      if (!stat_cw_lock && lock_previous) begin
        if ($test$plusargs("verbose"))
          $display("codeword lock lost at case cycle %0d, block lock %0d", in_index, stat_block_lock);
        if (edge_count - hold_seen_edge > HOLD_EXIT && !u_check.restart_open &&
            u_check.uncorrectable_run + u_check.pending_uncorrectable() < 4)
          fail($sformatf("codeword lock lost at case cycle %0d after %0d uncorrectable codewords in a row",
                         in_index, u_check.uncorrectable_run + u_check.pending_uncorrectable()));
      end

      // Two failed rounds of candidates drop block lock
      if (!stat_block_lock || cw_hold || stat_cw_lock) round_limit = -1;
      if (stat_block_lock && !stat_cw_lock && !cw_hold && (!block_previous || lock_previous || hold_previous))
        round_limit = u_check.two_round_limit(in_index, LATENCY_BOUND);
      if (round_limit >= 0 && in_index > round_limit) begin
        fail($sformatf("block lock kept by case cycle %0d after two failed rounds", round_limit));
        round_limit = -1;
      end
    end

    reset_previous         = core_rst_n;
    hold_previous          = cw_hold;
    block_previous         = stat_block_lock;
    mode_previous          = stat_mode;
    corrected_previous     = stat_corrected;
    uncorrectable_previous = stat_uncorrectable;
    lock_previous         <= checking && stat_cw_lock;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic drive(logic valid, logic [31:0] data, logic present, int index);
    phy_valid  <= valid;
    phy_data   <= data;
    in_present <= present;
    in_index   <= index;
    @(posedge core_clk);
    // Inputs change a quarter period after the edge, as from the top's
    // launch registers. Verilator can let a flop see a value assigned on its
    // own sampling edge, and the scan netlists then capture a cycle apart.
    #(period_ns / 4.0);
  endtask

  task automatic play(int index);
    logic [35:0] word;
    word = u_check.input_word(index);
    drive(word[32], word[31:0], 1'b1, index);
    if (word[32]) begin
      if (first_valid < 0) first_valid = index;
      last_valid = index;
      valid_words++;
    end
  endtask

  task automatic idle(int count);
    for (int i = 0; i < count; i++) drive(1'b0, '0, 1'b0, -1);
  endtask

  task automatic assert_reset();
    core_rst_n   <= 1'b0;
    checking     <= 1'b0;
    hunt_pending  = 1'b0;
  endtask

  // Release with the word at index next at the pins
  task automatic release_reset(int index);
    core_rst_n <= 1'b1;
    checking   <= 1'b1;
    check_counts();
    u_check.restart(index);
    corrected_pulses     = 0;
    uncorrectable_pulses = 0;
    u_check.corrected_expected     = 0;
    u_check.uncorrectable_expected = 0;
    u_check.unlisted               = 0;
    cw_lock_edge    = -1;
    block_low_edge  = -1;
    unlock_words    = 0;
    block_words     = 0;
    block_reported  = 0;
    hunt_deadline   = -1;
    round_limit     = -1;
    pulses_checked  = 0;
    corrected_at_start     = 0;
    uncorrectable_at_start = 0;
    after_reset     = 1;
  endtask

  // Pulses against the delivered codewords. A reset may cut off codewords
  // already decoded, and frames of an old grid after a link restart are not
  // listed, so each of those may add one pulse.
  task automatic check_counts();
    int spare;
    int listed;
    spare  = u_check.pending_codewords() + u_check.unlisted;
    listed = u_check.corrected_expected + u_check.uncorrectable_expected;
    if (corrected_pulses < u_check.corrected_expected)
      fail($sformatf("%s: %0d stat_corrected pulses for %0d corrected codewords delivered",
                     case_name, corrected_pulses, u_check.corrected_expected));
    if (uncorrectable_pulses < u_check.uncorrectable_expected)
      fail($sformatf("%s: %0d stat_uncorrectable pulses for %0d uncorrectable codewords delivered",
                     case_name, uncorrectable_pulses, u_check.uncorrectable_expected));
    if (corrected_pulses + uncorrectable_pulses > listed + spare)
      fail($sformatf("%s: %0d status pulses for %0d flagged codewords and %0d others that may have one",
                     case_name, corrected_pulses + uncorrectable_pulses, listed, spare));
  endtask

  // ==========================================================================
  // Case playback
  // ==========================================================================
  // The case's own resets and link restarts are applied as its segments say.
  // test=hold adds cw_hold pulses and test=reset adds resets in mid-traffic,
  // both at phases that move through the codeword period.
  task automatic play_case();
    int segment;
    int reset_low;
    int next_event;
    int events;
    int hold_left;
    int hold_length;

    idle(4);
    assert_reset();
    idle(RESET_CYCLES);
    release_reset(0);
    plan_block_hunt(0, (u_check.segment_count() > 1) ? u_check.segment_start(1) : u_check.cycles);

    segment    = 1;
    reset_low  = 0;
    events     = 0;
    hold_left  = 0;
    next_event = 3000;
    link_restarts = 0;

    for (int index = 0; index < u_check.cycles; index++) begin
      // Case segments
      if (segment < u_check.segment_count()) begin
        if (u_check.segment_reset(segment) && index == u_check.segment_start(segment) - 12) begin
          assert_reset();
          reset_low = 1;
        end
        if (reset_low && index == u_check.segment_start(segment) - 4) begin
          release_reset(index);
          plan_block_hunt(index, (segment + 1 < u_check.segment_count()) ? u_check.segment_start(segment + 1) : u_check.cycles);
          reset_low = 0;
        end
        if (index == u_check.segment_start(segment)) begin
          if (!u_check.segment_reset(segment)) begin
            u_check.link_restart();
            link_restarts++;
          end
          segment++;
        end
      end

      // Added holds
      if (test_name == "hold") begin
        if (hold_left == 0 && index >= next_event && stat_cw_lock && !reset_low) begin
          hold_length = (events % 3 == 0) ? 1 : ((events % 3 == 1) ? 20 : 300);
          hold_left   = hold_length;
          events++;
          next_event  = index + hold_length + 2600 + 17 * events;
        end
        cw_hold <= (hold_left > 0);
        if (hold_left > 0) hold_left--;
      end

      // Added resets
      if (test_name == "reset" && index >= next_event && index + 4000 < u_check.cycles && !reset_low) begin
        assert_reset();
        for (int i = 0; i < RESET_CYCLES; i++) begin
          play(index);
          index++;
        end
        release_reset(index);
        plan_block_hunt(index, (segment < u_check.segment_count()) ? u_check.segment_start(segment) : u_check.cycles);
        events++;
        next_event = index + 2500 + 23 * events;
      end

      play(index);
    end
    cw_hold <= 1'b0;
    idle(DRAIN_CYCLES);

    if (u_check.delivered == 0) fail($sformatf("%s: no codeword delivered", case_name));
    if ((test_name == "hold" || test_name == "reset") && events < 3)
      fail($sformatf("%s: only %0d %s events fitted in the case", case_name, events, test_name));
    check_counts();
  endtask

  // Lock from many stream offsets: each trial resets the lane in
  // mid-traffic and joins the stream one valid word later, which moves the
  // header offset by 32 bits, so every candidate slot of the block hunt
  // holds the true offset in some trial.
  task automatic run_lock_sweep(int segment_wanted, int trials);
    int segment;
    int first;
    int last;
    int index;
    int start;
    int skipped;
    int delivered_before;

    segment = (segment_wanted < u_check.segment_count()) ? segment_wanted : 0;
    first   = u_check.segment_start(segment);
    last    = (segment + 1 < u_check.segment_count()) ? u_check.segment_start(segment + 1) - 16 : u_check.cycles;

    idle(4);
    assert_reset();
    idle(RESET_CYCLES);
    release_reset(first);

    start   = first;
    skipped = 0;
    for (int trial = 0; trial < trials; trial++) begin
      // Start of this trial: the trial-th valid word of the segment
      while (start < last && (skipped < trial || !u_check.input_word(start)[32])) begin
        if (u_check.input_word(start)[32]) skipped++;
        start++;
      end

      // Reset in mid-traffic, the stream running on into the trial's start
      index = start - RESET_CYCLES;
      assert_reset();
      for (int i = 0; i < RESET_CYCLES; i++) begin
        if (index >= first) play(index);
        else idle(1);
        index++;
      end
      release_reset(start);
      plan_block_hunt(start, last);

      delivered_before = u_check.delivered;
      while (u_check.delivered < delivered_before + 2 && index < last) begin
        play(index);
        index++;
      end
      if (u_check.delivered < delivered_before + 2)
        fail($sformatf("%s: no lock from case cycle %0d before the segment ends", case_name, start));
    end
    idle(DRAIN_CYCLES);
    check_counts();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int    position;
    string rest;
    real   rate;

    errors         = 0;
    edge_count     = 0;
    reset_edge     = 0;
    hold_rise_edge = 0;
    hold_seen_edge = -1000;
    hunt_pending   = 1'b0;
    hunt_clock     = 0;
    for (int delay = 0; delay < LOAD_DELAYS; delay++) begin
      for (int report = 0; report < REPORT_DELAYS; report++) hunt_fit[delay][report] = 1'b1;
    end
    checking       = 1'b0;
    lock_previous  = 1'b0;
    reset_previous = 1'b0;
    hold_previous  = 1'b0;
    block_previous = 1'b0;
    mode_previous  = 1'b0;
    corrected_previous     = 1'b0;
    uncorrectable_previous = 1'b0;
    delivered_seen = 0;
    worst_latency  = '{0, 0};
    worst_lock     = '{0, 0};
    mode_seen      = '{0, 0};
    total_lost     = 0;
    lowest_gbps    = 1.0e9;
    core_rst_n     = 1'b0;
    cw_hold        = 1'b0;
    phy_valid      = 1'b0;
    phy_data       = '0;
    in_present     = 1'b0;
    in_index       = -1;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;

    if (!$value$plusargs("case=%s", case_list)) begin
      $display("BENCH FAIL: no +case given");
      $finish;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "stream";
    if (!$value$plusargs("lock_segment=%d", lock_segment)) lock_segment = 0;
    if (!$value$plusargs("lock_trials=%d", lock_trials)) lock_trials = 33;

    rest = case_list;
    while (rest.len() > 0) begin
      position = 0;
      while (position < rest.len() && rest[position] != ",") position++;
      case_name = rest.substr(0, position - 1);
      rest = (position + 1 < rest.len()) ? rest.substr(position + 1, rest.len() - 1) : "";

      u_check.load(case_name, 0);
      if (!u_check.loaded) break;
      u_check.configure(LATENCY_BOUND, 1, 0);
      u_check.max_latency = 0;
      u_check.max_latency_mode = '{0, 0};
      u_check.delivered   = 0;
      delivered_seen      = 0;
      first_valid         = -1;
      last_valid          = -1;
      valid_words         = 0;
      for (int i = 0; i < u_check.segment_count(); i++) mode_seen[u_check.segment_mode(i)] = 1;
      hunt_checked        = 0;
      hunt_skipped        = 0;

      if (test_name == "lock") run_lock_sweep(lock_segment, lock_trials);
      else play_case();

      for (int m = 0; m < 2; m++) begin
        if (u_check.max_latency_mode[m] > worst_latency[m]) worst_latency[m] = u_check.max_latency_mode[m];
      end
      if (hunt_checked == 0) fail($sformatf("%s: no block lock timed against the hunt rules", case_name));
      $display("case %s: %0d block locks after reset timed against the hunt rules, %0d past the case end",
               case_name, hunt_checked, hunt_skipped);

      rate = (last_valid > first_valid) ? real'(valid_words) * 32.0 / (real'(last_valid - first_valid + 1) * period_ns) : 0.0;
      if (rate < lowest_gbps) lowest_gbps = rate;
      total_lost += u_check.lost_words();
      if (test_name == "lock")
        $display("case %s: %0d codewords delivered over the lock trials, worst latency %0d",
                 case_name, u_check.delivered, u_check.max_latency);
      else
        $display("case %s: %0d codewords delivered, %0d old-grid frames, worst latency %0d, input %0.3f Gb/s, %0d words lost",
                 case_name, u_check.delivered, u_check.unlisted, u_check.max_latency, rate, u_check.lost_words());
    end

    // Figures
    if ($test$plusargs("figures")) begin
      if (mode_seen[TBT3]) $display("FIGURE lane_latency_tbt3_cycles %0d", worst_latency[TBT3]);
      if (mode_seen[USB4]) $display("FIGURE lane_latency_usb4_cycles %0d", worst_latency[USB4]);
    end
    if (mode_seen[TBT3] && worst_lock[TBT3] > 0) $display("lock after reset within %0d valid words (TBT3)", worst_lock[TBT3]);
    if (mode_seen[USB4] && worst_lock[USB4] > 0) $display("lock after reset within %0d valid words (USB4)", worst_lock[USB4]);
    for (int delay = 0; delay < LOAD_DELAYS; delay++) begin
      for (int report = 0; report < REPORT_DELAYS; report++) begin
        if (hunt_fit[delay][report]) $display("block hunt fits a load delay of %0d and a report delay of %0d cycles", delay, report);
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE sustained_gbps %0.3f", lowest_gbps);
      $display("FIGURE lost_words %0d", total_lost);
      if (total_lost != 0) fail($sformatf("%0d words lost", total_lost));
    end

    if (errors == 0 && u_check.errors == 0 && u_check.loaded) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d bench errors, %0d stream errors", errors, u_check.errors);
      $error("lane bench failed");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    longint limit_cycles;
    if (!$value$plusargs("watchdog=%d", limit_cycles)) limit_cycles = 2000000;
    repeat (limit_cycles) @(posedge core_clk);
    $display("BENCH FAIL: watchdog after %0d cycles", limit_cycles);
    $finish;
  end

endmodule
