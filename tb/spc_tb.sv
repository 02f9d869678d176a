// Self-checking top-level testbench of the SPC.
`timescale 1ns/1ps

module spc_tb;
  import spc_ref_model_pkg::*;

  localparam int GEN_SB_LIMIT = 100;          // generator stores use 0..99, directed tests 100..127
  localparam int PROBE_SB = 125;              // directed lookups on three pipes use 125..127
  localparam int GEN_SLOT_LIMIT = 12'hf00;    // generator slots lie below, directed slots above
  localparam int RECENT_PER_BANK = 6;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_DISTINCT = 1;
  localparam int MODE_SAME_SLOT = 2;
  localparam int MODE_FEW_BANKS = 3;

  // DUT PORTS
  logic clk = 0;
  logic rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_ring_in = 0;
  wire scan_ring_out;
  logic [2:0] lookup_valid = '0;
  logic [11:0] lookup_slot [3];
  logic [4:0] lookup_subpage [3];
  logic [6:0] lookup_sb [3];
  wire [2:0] result_valid;
  wire [2:0] result_code [3];
  wire [6:0] result_sb [3];
  wire replay_valid;
  wire [ENTRIES-1:0] replay_mask;
  logic [2:0] commit_valid = '0;
  logic [20:0] commit_sb_id = '0;
  logic drain_valid = 0;
  logic [6:0] drain_sb_id = '0;
  logic walker_req_valid = 0;
  logic walker_req_op = 0;
  logic [11:0] walker_req_slot = '0;
  logic [31:0] walker_req_vector = '0;
  wire walker_req_ready;
  wire walker_ack_valid;
  wire [5:0] walker_ack_count;
  logic ring_in_valid = 0;
  logic [47:0] ring_in_flit = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_flit;
  logic [6:0] ring_node_id = '0;

  spc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_ring_in(scan_ring_in),
    .scan_ring_out(scan_ring_out),
    .lookup0_valid(lookup_valid[0]),
    .lookup0_slot(lookup_slot[0]),
    .lookup0_subpage(lookup_subpage[0]),
    .lookup0_sb_id(lookup_sb[0]),
    .lookup1_valid(lookup_valid[1]),
    .lookup1_slot(lookup_slot[1]),
    .lookup1_subpage(lookup_subpage[1]),
    .lookup1_sb_id(lookup_sb[1]),
    .lookup2_valid(lookup_valid[2]),
    .lookup2_slot(lookup_slot[2]),
    .lookup2_subpage(lookup_subpage[2]),
    .lookup2_sb_id(lookup_sb[2]),
    .result0_valid(result_valid[0]),
    .result0_code(result_code[0]),
    .result0_sb_id(result_sb[0]),
    .result1_valid(result_valid[1]),
    .result1_code(result_code[1]),
    .result1_sb_id(result_sb[1]),
    .result2_valid(result_valid[2]),
    .result2_code(result_code[2]),
    .result2_sb_id(result_sb[2]),
    .replay_valid(replay_valid),
    .replay_mask(replay_mask),
    .commit_valid(commit_valid),
    .commit_sb_id(commit_sb_id),
    .drain_valid(drain_valid),
    .drain_sb_id(drain_sb_id),
    .walker_req_valid(walker_req_valid),
    .walker_req_op(walker_req_op),
    .walker_req_slot(walker_req_slot),
    .walker_req_vector(walker_req_vector),
    .walker_req_ready(walker_req_ready),
    .walker_ack_valid(walker_ack_valid),
    .walker_ack_count(walker_ack_count),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .ring_node_id(ring_node_id)
  );

  // RUN SETTINGS
  string test_name = "random";
  int seed = 1;
  real clk_period_ns = 1.111;
  real ring_phase_ns = 3.37;
  bit revision_b = 0;
  real core_reset_min_ns = 50.0;              // 50 ns and 45 clk periods
  real ring_reset_min_ns = 40.0;
  spc_ref_model model;

  // CHECK ACCOUNTING
  int errors = 0;
  longint checks = 0;
  int requirement_failures = 0;
  int error_print_limit = 30;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_print_limit)
      $display("BENCH FAIL at %0.3f ns, clk cycle %0d, ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, text);
  endfunction

  function automatic void expect_equal(longint unsigned seen, longint unsigned expected, string what);
    checks++;
    if (seen !== expected) fail($sformatf("%s: expected %0h, seen %0h", what, expected, seen));
  endfunction

  function automatic void require(bit condition, string what);
    checks++;
    if (!condition) begin
      requirement_failures++;
      fail($sformatf("requirement not met: %s", what));
    end
  endfunction

  // CLOCKS
  int core_cycle = -1;
  int ring_cycle = -1;
  bit clocks_started = 0;
  real ring_next_edge_ns;
  real ring_stretch_ns = 0.0;

  function automatic real round_ps(real t);
    return $floor(t * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic real core_edge_ns(int k);
    return round_ps(clk_period_ns * k + clk_period_ns / 2.0);
  endfunction

  function automatic real core_fall_edge_ns(int k);
    return round_ps(clk_period_ns * k + clk_period_ns);
  endfunction

  initial begin : core_clock
    wait (clocks_started);
    forever begin
      #(core_edge_ns(core_cycle + 1) - $realtime);
      core_cycle++;
      clk = 1;
      #(core_fall_edge_ns(core_cycle) - $realtime);
      clk = 0;
    end
  end

  initial begin : ring_clock
    wait (clocks_started);
    ring_next_edge_ns = ring_phase_ns;
    forever begin
      #(ring_next_edge_ns - $realtime);
      ring_cycle++;
      ring_clk = 1;
      ring_next_edge_ns = round_ps($realtime + RING_PERIOD_NS);
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 0;
      // The ring loop may stretch this low phase at the falling edge, so wait for it first.
      #0.001;
    end
  end

  // RESET SCHEDULING
  bit core_reset_pending = 0;                // scheduled, and the model has not yet seen the fall
  bit ring_reset_pending = 0;
  real core_fall_ns = -1.0;
  real core_rise_ns = -1.0;
  int core_release_edge = 0;
  real ring_fall_ns = -1.0;
  real ring_rise_ns = -1.0;
  int ring_release_edge = 0;

  function automatic bit close_to_edges(real t);
    int k = $rtoi($floor((t - clk_period_ns / 2.0) / clk_period_ns));
    real ring_base = ring_next_edge_ns;
    for (int i = k - 1; i <= k + 2; i++) begin
      if (t > core_edge_ns(i) - 0.02 && t < core_edge_ns(i) + 0.02) return 1;
      if (t > core_fall_edge_ns(i) - 0.02 && t < core_fall_edge_ns(i) + 0.02) return 1;
    end
    while (ring_base > t + 10.0) ring_base -= RING_PERIOD_NS;
    while (ring_base < t - 10.0) ring_base += RING_PERIOD_NS;
    for (int i = -2; i <= 2; i++) begin
      real edge_time = ring_base + i * 5.0;
      if (t > edge_time - 0.02 && t < edge_time + 0.02) return 1;
    end
    return 0;
  endfunction

  function automatic real safe_time(real t);
    real r = round_ps(t);
    repeat (400) begin
      if (!close_to_edges(r)) return r;
      r = round_ps(r + 0.013);
    end
    return r;
  endfunction

  function automatic int first_core_edge_after(real t);
    int k = $rtoi($floor((t - clk_period_ns / 2.0) / clk_period_ns)) - 1;
    while (core_edge_ns(k) <= t) k++;
    return k;
  endfunction

  // Time of a coming ring edge, with no stretch pending.
  function automatic real ring_edge_ns(int j);
    return round_ps(ring_next_edge_ns + (j - ring_cycle - 1) * RING_PERIOD_NS);
  endfunction

  function automatic int first_ring_edge_after(real t);
    int j = ring_cycle + 1;
    real edge_time = ring_next_edge_ns;
    while (edge_time <= t) begin
      edge_time += RING_PERIOD_NS;
      j++;
    end
    return j;
  endfunction

  // The earliest allowed fall is one clock after the next edge, since the model has already
  // stepped through the edge that follows the current falling edge.
  task automatic core_reset_pulse(real delay_ns, real length_ns);
    real fall;
    real rise;
    if (delay_ns < clk_period_ns + 0.05) delay_ns = clk_period_ns + 0.05;
    fall = safe_time($realtime + delay_ns);
    rise = safe_time(fall + length_ns);
    core_fall_ns = fall;
    core_rise_ns = rise;
    core_release_edge = first_core_edge_after(rise);
    model.schedule_core_reset(fall, rise);
    $display("core reset %0d: rst_n falls at %0.3f ns before clk edge %0d, rises at %0.3f ns before edge %0d", core_resets_done,
             fall, first_core_edge_after(fall), rise, core_release_edge);
    core_reset_pending = 1;
    core_resets_done++;
    fork
      begin
        #(fall - $realtime);
        rst_n = 0;
        #(rise - $realtime);
        rst_n = 1;
      end
    join_none
  endtask

  task automatic ring_reset_pulse(real delay_ns, real length_ns);
    real fall;
    real rise;
    if ($realtime + delay_ns < ring_next_edge_ns + 0.1) delay_ns = ring_next_edge_ns + 0.1 - $realtime;
    fall = safe_time($realtime + delay_ns);
    rise = safe_time(fall + length_ns);
    ring_fall_ns = fall;
    ring_rise_ns = rise;
    ring_release_edge = first_ring_edge_after(rise);
    model.schedule_ring_reset(fall, rise);
    $display("ring reset %0d: ring_rst_n falls at %0.3f ns before ring edge %0d, rises at %0.3f ns before edge %0d", ring_resets_done,
             fall, first_ring_edge_after(fall), rise, ring_release_edge);
    ring_reset_pending = 1;
    ring_resets_done++;
    fork
      begin
        #(fall - $realtime);
        ring_rst_n = 0;
        #(rise - $realtime);
        ring_rst_n = 1;
      end
    join_none
  endtask

  function automatic bit core_low_at(real t);
    return core_fall_ns > -0.5 && t > core_fall_ns && t < core_rise_ns || core_fall_ns <= -0.5 && t < core_rise_ns;
  endfunction

  function automatic bit ring_low_at(real t);
    return ring_fall_ns > -0.5 && t > ring_fall_ns && t < ring_rise_ns || ring_fall_ns <= -0.5 && t < ring_rise_ns;
  endfunction

  // STIMULUS KNOBS
  bit gen_on = 0;
  int lookup_mode = MODE_RANDOM;
  int lookup_percent = 0;
  int permit_percent = 40;
  int miss_percent = 10;
  int walker_percent = 0;
  int invalidate_percent = 25;
  int full_mask_percent = 70;
  int invalidate_recent_percent = 75;
  int commit_delay_max = 3;
  int drain_delay_min = 1;
  int drain_delay_max = 8;
  int flush_percent = 20;
  bit drains_enabled = 1;
  int error_percent = 0;
  bit quiet_walker = 0;
  bit quiet_errors = 0;
  bit recycle_sb = 0;
  bit target_committed = 0;
  int walker_avoid_bank = -1;
  bit [11:0] same_slot = '0;
  int few_banks [3];
  int few_rows [2];
  int force_lookups_cycle = -1;
  bit replay_case_pending = 0;
  int replay_case_sb = -1;
  int replay_case_cycle = -1;
  int ring_background_percent = 0;

  // STORE BUFFER STATE
  typedef enum int {SB_FREE, SB_WAIT, SB_PERMIT, SB_FLAGGED, SB_COMMIT, SB_COMMITTED, SB_DRAINQ, SB_DRAIN, SB_RETRY} sb_state_t;
  sb_state_t sb_state [128];
  int sb_due [128];
  bit [11:0] sb_slot [128];
  bit [4:0] sb_subpage [128];
  int recycle_next = 0;

  // WALKER STATE
  bit [1:0] slot_use [SLOTS];                 // 0 free, 1 filled, 2 being released
  int releasing [SLOTS];
  int recent_slot [BANKS][RECENT_PER_BANK];  // recently filled slots, newest at the end
  int recent_count [BANKS];
  typedef struct packed {
    bit op;
    bit [11:0] slot;
    bit full;
    bit generated;
  } walker_note_t;
  walker_note_t walker_notes[$];

  function automatic void reset_stimulus_state();
    foreach (sb_state[x]) begin
      sb_state[x] = SB_FREE;
      sb_due[x] = 0;
    end
    foreach (slot_use[s]) begin
      slot_use[s] = 0;
      releasing[s] = 0;
    end
    foreach (recent_count[b]) recent_count[b] = 0;
    walker_notes.delete();
  endfunction

  // DIRECTED PLAN
  core_inputs_t plan;
  bit plan_valid = 0;
  event core_tick;
  event ring_tick;

  // OBSERVATIONS
  typedef struct packed {
    int pipe;
    int cycle;
    bit [6:0] sb;
  } pending_lookup_t;
  pending_lookup_t latency_fifo[$];         // all pipes, oldest first
  int max_latency = 0;
  int dut_outstanding = 0;
  int max_outstanding = 0;
  int dut_accepted = 0;
  int dut_acked = 0;
  int max_ack_count = 0;
  int ack_cycle_of [int];
  int accept_seq_at [int];
  bit [ENTRIES-1:0] replay_seen [int];
  bit [2:0] result_seen [int];
  int result_counts [8];
  int replay_flags_seen = 0;
  int owed_full_cycles = 0;
  int core_resets_done = 0;
  int ring_resets_done = 0;
  int first_cycle_results = 0;
  int first_cycle_commits = 0;
  int first_cycle_flits = 0;
  int parity_results = 0;

  // FIGURE WINDOW
  int window_start_cycle = 1 << 30;
  int window_end_cycle = 1 << 30;
  int window_cycles = 0;
  int window_results = 0;
  int window_replays = 0;
  int window_accepts = 0;

  function automatic bit in_window(int k);
    return k >= window_start_cycle && k < window_end_cycle;
  endfunction

  // Opens a window over the next cycles, after clearing its counts.
  task automatic measure_window(int cycles);
    window_cycles = 0;
    window_results = 0;
    window_replays = 0;
    window_accepts = 0;
    window_start_cycle = core_cycle + 1;
    window_end_cycle = window_start_cycle + cycles;
    wait_cycles(cycles + 6);
  endtask

  // CORE LOOP
  always @(negedge clk) if (clocks_started) core_cycle_work();

  task automatic core_cycle_work();
    int k = core_cycle;
    core_outputs_t expected = model.core_out;
    core_inputs_t in;
    bit fall_seen;
    bit planned = plan_valid;

    compare_core(k, expected);
    observe_core(k, expected);
    if (expected.known) react_store_buffer(k, expected);

    if (plan_valid) begin
      // The walker is reset with the core, and nothing may be presented in the release window.
      in = plan;
      plan_valid = 0;
      if (core_low_at(core_edge_ns(k + 1))) in.walker_valid = 0;
      if (in_reset_window(k + 1)) in = '0;
    end else begin
      in = generate_core_inputs(k, expected);
    end
    drive_core(in);
    if (in.walker_valid && expected.ready)
      walker_notes.push_back('{op: in.walker_op, slot: in.walker_slot, full: in.walker_vector == 32'hffff_ffff, generated: !planned});

    if (in.walker_valid && walker_req_ready === 1'b1) begin
      accept_seq_at[k] = dut_accepted;
      dut_accepted++;
      dut_outstanding++;
      if (in_window(k)) window_accepts++;
    end

    fall_seen = model.core_in_reset;
    model.core_step(k + 1, core_edge_ns(k + 1), in);
    if (model.core_in_reset) core_reset_pending = 0;
    if (!fall_seen && model.core_in_reset) begin
      while (latency_fifo.size() > 0 && latency_fifo[latency_fifo.size() - 1].cycle + 5 >= k + 1)
        void'(latency_fifo.pop_back());
      dut_outstanding = 0;
      dut_acked = dut_accepted;
      reset_stimulus_state();
    end
    if (model.last_capture_accepted && |in.commit_valid && core_resets_done > 0 && k == core_release_edge + 2)
      first_cycle_commits++;
    if (model.last_capture_accepted)
      for (int p = 0; p < 3; p++)
        if (in.lookup_valid[p]) latency_fifo.push_back('{pipe: p, cycle: k, sb: in.lookup_sb[p]});
    if (in_window(k)) window_cycles++;
    -> core_tick;
  endtask

  task automatic drive_core(core_inputs_t in);
    for (int p = 0; p < 3; p++) begin
      lookup_valid[p] = in.lookup_valid[p];
      lookup_slot[p] = in.lookup_slot[p];
      lookup_subpage[p] = in.lookup_subpage[p];
      lookup_sb[p] = in.lookup_sb[p];
    end
    commit_valid = in.commit_valid;
    commit_sb_id = {in.commit_sb[2], in.commit_sb[1], in.commit_sb[0]};
    drain_valid = in.drain_valid;
    drain_sb_id = in.drain_sb;
    walker_req_valid = in.walker_valid;
    walker_req_op = in.walker_op;
    walker_req_slot = in.walker_slot;
    walker_req_vector = in.walker_vector;
  endtask

  function automatic void compare_core(int k, core_outputs_t expected);
    if (!expected.known) return;
    for (int p = 0; p < 3; p++) begin
      expect_equal(result_valid[p], expected.result_valid[p], $sformatf("result%0d_valid", p));
      expect_equal(result_code[p], expected.result_code[p], $sformatf("result%0d_code", p));
      expect_equal(result_sb[p], expected.result_sb[p], $sformatf("result%0d_sb_id", p));
    end
    expect_equal(replay_valid, |expected.replay_mask, "replay_valid");
    checks++;
    if (replay_mask !== expected.replay_mask)
      fail($sformatf("replay_mask: expected %0h, seen %0h", expected.replay_mask, replay_mask));
    expect_equal(walker_req_ready, expected.ready, "walker_req_ready");
    expect_equal(walker_ack_valid, expected.ack_count != 0, "walker_ack_valid");
    expect_equal(walker_ack_count, expected.ack_count, "walker_ack_count");
  endfunction

  // Latency, acknowledgment order and figures are taken from the DUT outputs alone.
  function automatic int oldest_lookup(int pipe);
    foreach (latency_fifo[i])
      if (latency_fifo[i].pipe == pipe) return i;
    return -1;
  endfunction

  function automatic void observe_core(int k, core_outputs_t expected);
    if (!expected.known) return;
    for (int p = 0; p < 3; p++) begin
      if (result_valid[p] === 1'b1) begin
        int index = oldest_lookup(p);
        if (index < 0) begin
          fail($sformatf("result%0d without a lookup", p));
        end else begin
          pending_lookup_t front;
          int latency;
          front = latency_fifo[index];
          latency_fifo.delete(index);
          latency = k - front.cycle;
          if (latency > max_latency) max_latency = latency;
          expect_equal(latency, 5, $sformatf("lookup latency on pipe %0d", p));
          expect_equal(result_sb[p], front.sb, $sformatf("result%0d_sb_id against its lookup", p));
          if (front.cycle == core_release_edge + 2 && core_resets_done > 0) first_cycle_results++;
        end
        result_seen[k * 4 + p] = result_code[p];
        result_counts[result_code[p]]++;
        if (result_code[p] == CODE_PARITY) parity_results++;
        if (in_window(k - 5)) begin
          if (result_code[p] == CODE_REPLAY) window_replays++;
          else window_results++;
        end
      end
      if (oldest_lookup(p) >= 0 && latency_fifo[oldest_lookup(p)].cycle + 5 < k)
        fail($sformatf("no result on pipe %0d for the lookup of cycle %0d", p, latency_fifo[oldest_lookup(p)].cycle));
    end
    if (replay_valid === 1'b1) begin
      replay_seen[k] = replay_mask;
      replay_flags_seen++;
    end
    if (walker_ack_count > 0) begin
      int paid = walker_ack_count;
      if (paid > dut_outstanding) begin
        fail($sformatf("acknowledgment of %0d with %0d requests outstanding", paid, dut_outstanding));
        paid = dut_outstanding;
      end
      for (int i = 0; i < paid; i++) ack_cycle_of[dut_acked + i] = k;
      dut_acked += paid;
      dut_outstanding -= paid;
      if (walker_ack_count > max_ack_count) max_ack_count = walker_ack_count;
    end
    if (dut_outstanding > max_outstanding) max_outstanding = dut_outstanding;
    checks++;
    if (dut_outstanding > OWED_LIMIT) fail($sformatf("%0d requests owed an acknowledgment", dut_outstanding));
    if (dut_outstanding == OWED_LIMIT) owed_full_cycles++;
  endfunction

  // STORE BUFFER REACTION
  function automatic int urange(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void react_store_buffer(int k, core_outputs_t expected);
    for (int p = 0; p < 3; p++)
      if (expected.result_valid[p] && expected.result_sb[p] < GEN_SB_LIMIT && !recycle_sb) begin
        int x = expected.result_sb[p];
        if (sb_state[x] == SB_WAIT && sb_due[x] == k) begin
          case (expected.result_code[p])
            CODE_PERMIT: begin
              sb_state[x] = SB_PERMIT;
              sb_due[x] = k + urange(0, commit_delay_max);
            end
            CODE_REPLAY: begin
              sb_state[x] = SB_RETRY;
              sb_due[x] = k + urange(0, 3);
            end
            default: begin
              sb_state[x] = model.entry_state[x] == ENTRY_FREE ? SB_FREE : SB_DRAINQ;
            end
          endcase
        end
      end
    for (int x = 0; x < GEN_SB_LIMIT; x++) begin
      if (expected.replay_mask[x] && sb_state[x] == SB_PERMIT && !recycle_sb) begin
        // A store may still commit in the cycle of its flag.
        if ($urandom % 2) sb_due[x] = k;
        else begin
          sb_state[x] = SB_FLAGGED;
          sb_due[x] = k + urange(1, 5);
        end
      end
      if (sb_state[x] == SB_COMMIT && sb_due[x] <= k) begin
        sb_state[x] = SB_COMMITTED;
        sb_due[x] = k + urange(drain_delay_min, drain_delay_max);
      end
      if (sb_state[x] == SB_DRAIN && sb_due[x] <= k) sb_state[x] = SB_FREE;
    end
    for (int i = 0; i < expected.ack_count && walker_notes.size() > 0; i++) begin
      walker_note_t note = walker_notes.pop_front();
      if (note.generated && note.op && note.full) begin
        releasing[note.slot]--;
        if (releasing[note.slot] == 0 && slot_use[note.slot] == 2) slot_use[note.slot] = 0;
      end
    end
  endfunction

  // GENERATOR
  function automatic bit [31:0] random_vector();
    bit [31:0] v = $urandom;
    case ($urandom % 4)
      0: v = 32'hffff_ffff;
      1: v = v | $urandom;
      default: ;
    endcase
    if (v == 0) v = 32'h1;
    return v;
  endfunction

  function automatic bit [11:0] slot_in_bank(int bank, int row);
    return {row[7:0], bank[3:0]};
  endfunction

  // Random indices are drawn into a variable first, so that no index expression calls $urandom.
  function automatic int few_slot();
    int bank_index = $urandom % 3;
    int row_index = $urandom % 2;
    return slot_in_bank(few_banks[bank_index], few_rows[row_index]);
  endfunction

  function automatic int recent_pick(int bank);
    int index = $urandom % recent_count[bank];
    return recent_slot[bank][index];
  endfunction

  function automatic int pick_free_slot(int bank);
    repeat (24) begin
      int b = bank >= 0 ? bank : int'($urandom % BANKS);
      int s = slot_in_bank(b, $urandom % (GEN_SLOT_LIMIT / BANKS));
      if (lookup_mode == MODE_FEW_BANKS && $urandom % 2) s = few_slot();
      if (walker_avoid_bank >= 0 && s % BANKS == walker_avoid_bank) continue;
      if (slot_use[s] == 0 && model.slot_released[s] && model.outstanding_invalidates[s] == 0) return s;
    end
    return -1;
  endfunction

  function automatic int pick_filled_slot();
    if (target_committed && $urandom % 4 != 0) begin
      int start = $urandom % GEN_SB_LIMIT;
      for (int i = 0; i < GEN_SB_LIMIT; i++) begin
        int x = (start + i) % GEN_SB_LIMIT;
        if ((sb_state[x] == SB_COMMITTED || sb_state[x] == SB_COMMIT) && sb_slot[x] % BANKS != walker_avoid_bank)
          return sb_slot[x];
      end
    end
    repeat (24) begin
      int b = $urandom % BANKS;
      int s;
      if (b == walker_avoid_bank) continue;
      if (recent_count[b] > 0 && $urandom % 100 < invalidate_recent_percent) s = recent_pick(b);
      else s = slot_in_bank(b, $urandom % (GEN_SLOT_LIMIT / BANKS));
      if (lookup_mode == MODE_FEW_BANKS && $urandom % 2) s = few_slot();
      if (slot_use[s] == 1) return s;
    end
    return -1;
  endfunction

  function automatic void remove_recent(int s);
    int b = s % BANKS;
    for (int i = 0; i < recent_count[b]; i++)
      if (recent_slot[b][i] == s) begin
        for (int j = i; j + 1 < recent_count[b]; j++) recent_slot[b][j] = recent_slot[b][j + 1];
        recent_count[b]--;
        return;
      end
  endfunction

  function automatic bit [11:0] pick_lookup_slot(int bank);
    int b = bank >= 0 ? bank : int'($urandom % BANKS);
    if (lookup_mode == MODE_FEW_BANKS) return few_slot();
    if ($urandom % 100 >= miss_percent && recent_count[b] > 0)
      return recent_pick(b);
    return slot_in_bank(b, $urandom % (GEN_SLOT_LIMIT / BANKS));
  endfunction

  function automatic bit [4:0] pick_subpage(bit [11:0] slot, bit want_permit);
    bit from_queue;
    bit [33:0] word = model.current_word(slot, from_queue);
    bit [4:0] sub = $urandom;
    repeat (8) begin
      if (word[sub] == want_permit) return sub;
      sub = $urandom;
    end
    return sub;
  endfunction

  function automatic int free_sb_count();
    int n = 0;
    for (int x = 0; x < GEN_SB_LIMIT; x++) if (sb_state[x] == SB_FREE) n++;
    return n;
  endfunction

  function automatic int pick_free_sb(bit [127:0] taken);
    int start = $urandom % GEN_SB_LIMIT;
    for (int i = 0; i < GEN_SB_LIMIT; i++) begin
      int x = (start + i) % GEN_SB_LIMIT;
      if (sb_state[x] == SB_FREE && !taken[x]) return x;
    end
    return -1;
  endfunction

  // Returns a generator store that holds a PERMIT and has not yet committed, or -1.
  function automatic int uncommitted_store();
    for (int x = 0; x < GEN_SB_LIMIT; x++)
      if (sb_state[x] == SB_PERMIT && model.entry_state[x] == ENTRY_UNCOMMITTED && model.entry_slot[x] == sb_slot[x] &&
          slot_use[sb_slot[x]] == 1 && sb_slot[x] % BANKS != walker_avoid_bank)
        return x;
    return -1;
  endfunction

  function automatic bit in_reset_window(int capture_edge);
    return core_resets_done > 0 && capture_edge >= core_release_edge && capture_edge <= core_release_edge + 2;
  endfunction

  function automatic core_inputs_t junk_inputs();
    core_inputs_t in = '0;
    in.lookup_valid = $urandom;
    for (int p = 0; p < 3; p++) begin
      in.lookup_slot[p] = $urandom;
      in.lookup_subpage[p] = $urandom;
      in.lookup_sb[p] = $urandom % ENTRIES;
    end
    in.commit_valid = $urandom;
    for (int e = 0; e < 3; e++) in.commit_sb[e] = $urandom % ENTRIES;
    in.drain_valid = $urandom;
    in.drain_sb = $urandom % ENTRIES;
    return in;
  endfunction

  // ERROR SOURCE
  // While error_source is set, the generator presents only error events: lookups of error_slot,
  // which holds a word with bad parity (a PARITY result counted at the lookup's edge 5), and
  // commits of the free entries PROBE_SB to PROBE_SB + 2 (protocol errors counted two edges after
  // the commit's cycle). An event is presented only when it is counted before error_stop_ns, and
  // not while COUNT_CLEAR settles. error_stop_ns is the fall of rst_n, since the model does not
  // follow the counts between the fall and the edge at which the synchronized reset asserts, or
  // the edge of a CONFIG write that clears COUNT_CLEAR.
  bit error_source = 0;
  bit [11:0] error_slot = 12'hfe5;
  real error_stop_ns = 1.0e18;
  int error_lookup_percent = 30;
  int error_commit_percent = 20;

  // Each draw is made into a variable first, since a $urandom in the condition of a short loop
  // is drawn once for all its passes.
  function automatic core_inputs_t error_source_inputs(int k);
    core_inputs_t in = '0;
    if (core_edge_ns(k + 5) < error_stop_ns && !model.count_clear_settling_at(core_edge_ns(k + 5)) &&
        model.lookup_code(error_slot, 0) == CODE_PARITY)
      for (int p = 0; p < 3; p++) begin
        int draw = $urandom % 100;
        if (draw < error_lookup_percent) begin
          in.lookup_valid[p] = 1;
          in.lookup_slot[p] = error_slot;
          in.lookup_subpage[p] = $urandom;
          in.lookup_sb[p] = PROBE_SB + p;
        end
      end
    if (core_edge_ns(k + 2) < error_stop_ns && !model.count_clear_settling_at(core_edge_ns(k + 2)))
      for (int e = 0; e < 3; e++) begin
        int draw = $urandom % 100;
        if (draw < error_commit_percent) begin
          in.commit_valid[e] = 1;
          in.commit_sb[e] = PROBE_SB + e;
        end
      end
    return in;
  endfunction

  function automatic core_inputs_t generate_core_inputs(int k, core_outputs_t expected);
    core_inputs_t in = '0;
    real capture_ns = core_edge_ns(k + 1);
    bit [127:0] taken = '0;
    bit [15:0] banks_used = '0;
    bit write_known;
    walker_entry_t write_entry;
    int write_bank = -1;
    int commits = 0;
    bit walker_accept;
    bit allow_errors = !quiet_errors && !model.count_clear_settling();

    if (core_low_at(capture_ns)) return gen_on ? junk_inputs() : in;
    if (in_reset_window(k + 1)) return in;
    if (error_source) return error_source_inputs(k);
    if (!gen_on) return in;

    // directed invalidate of an uncommitted store's slot
    // The store's commit is held back well past the match, which comes at most 12 cycles after
    // the request when seven older requests are queued, so the match flags the store for replay.
    if (replay_case_pending && !quiet_walker && expected.ready) begin
      int x = uncommitted_store();
      if (x >= 0) begin
        in.walker_valid = 1;
        in.walker_op = 1;
        in.walker_slot = sb_slot[x];
        in.walker_vector = 32'hffff_ffff;
        sb_due[x] = k + 40;
        replay_case_pending = 0;
        replay_case_sb = x;
        replay_case_cycle = k;
      end
    end

    // walker request
    if (!in.walker_valid && walker_percent > 0 && !quiet_walker && $urandom % 100 < walker_percent) begin
      bit invalidate = $urandom % 100 < invalidate_percent;
      int s = invalidate ? pick_filled_slot() : pick_free_slot(-1);
      if (s < 0) begin
        invalidate = !invalidate;
        s = invalidate ? pick_filled_slot() : pick_free_slot(-1);
      end
      if (s >= 0) begin
        in.walker_valid = 1;
        in.walker_op = invalidate;
        in.walker_slot = s;
        if (invalidate) begin
          in.walker_vector = $urandom % 100 < full_mask_percent ? 32'hffff_ffff : random_vector();
        end else begin
          in.walker_vector = random_vector();
        end
      end
    end
    walker_accept = in.walker_valid && expected.ready;

    // lookups
    write_known = model.predict_write(in, expected.ready, write_entry);
    if (write_known) write_bank = write_entry.slot[3:0];

    // An allocation must not meet a match of its own entry at one edge, so such entries wait.
    if (write_known && write_entry.op == 1)
      for (int x = 0; x < ENTRIES; x++)
        if (model.entry_state[x] != ENTRY_FREE && model.entry_slot[x] == write_entry.slot) taken[x] = 1;
    for (int p = 0; p < 3; p++) begin
      int x = -1;
      bit [11:0] slot;
      bit [4:0] sub;
      bit relookup = 0;
      bit want = (lookup_percent > 0 && $urandom % 100 < lookup_percent) || force_lookups_cycle == k;
      if (!want) continue;

      if (recycle_sb) begin
        x = recycle_next;
        recycle_next = (recycle_next + 1) % GEN_SB_LIMIT;
      end else begin
        for (int y = 0; y < GEN_SB_LIMIT && x < 0; y++)
          if ((sb_state[y] == SB_FLAGGED || sb_state[y] == SB_RETRY) && sb_due[y] <= k && !taken[y]) begin
            if (lookup_mode == MODE_DISTINCT && (banks_used[sb_slot[y] % BANKS] || sb_slot[y] % BANKS == write_bank)) continue;
            if (lookup_mode == MODE_SAME_SLOT && sb_slot[y] != same_slot) continue;
            if (!allow_errors && model.word_may_be_bad(sb_slot[y])) continue;
            x = y;
            relookup = 1;
          end
        if (x < 0) x = pick_free_sb(taken);
      end
      if (x < 0) continue;

      if (relookup) begin
        slot = sb_slot[x];
        sub = sb_subpage[x];
      end else begin
        int want_permit = $urandom % 100 < (free_sb_count() > 30 ? permit_percent : 5);
        case (lookup_mode)
          MODE_DISTINCT: begin
            int b;
            int tries = 0;
            do begin
              b = $urandom % BANKS;
              tries++;
            end while ((banks_used[b] || b == write_bank) && tries < 64);
            slot = pick_lookup_slot(b);
          end
          MODE_SAME_SLOT: slot = same_slot;
          default: slot = pick_lookup_slot(-1);
        endcase
        if (!want_permit && (lookup_mode == MODE_DISTINCT || lookup_mode == MODE_RANDOM) && $urandom % 2)
          slot = slot_in_bank(slot % BANKS, $urandom % (GEN_SLOT_LIMIT / BANKS));
        if (!allow_errors && model.word_may_be_bad(slot)) continue;
        sub = pick_subpage(slot, want_permit);
      end
      if (lookup_mode == MODE_DISTINCT && (banks_used[slot % BANKS] || slot % BANKS == write_bank)) continue;

      taken[x] = 1;
      banks_used[slot % BANKS] = 1;
      in.lookup_valid[p] = 1;
      in.lookup_slot[p] = slot;
      in.lookup_subpage[p] = sub;
      in.lookup_sb[p] = x;
    end

    // Lookups can still move the write in the B revision, so check again.
    write_known = model.predict_write(in, expected.ready, write_entry);
    for (int p = 0; p < 3; p++)
      if (in.lookup_valid[p] && in.lookup_sb[p] < ENTRIES && write_known && write_entry.op == 1) begin
        int x = in.lookup_sb[p];
        if (model.entry_state[x] != ENTRY_FREE && model.entry_slot[x] == write_entry.slot) in.lookup_valid[p] = 0;
      end
    for (int p = 0; p < 3; p++)
      if (in.lookup_valid[p] && in.lookup_sb[p] < GEN_SB_LIMIT && !recycle_sb) begin
        int x = in.lookup_sb[p];
        sb_state[x] = SB_WAIT;
        sb_due[x] = k + 5;
        sb_slot[x] = in.lookup_slot[p];
        sb_subpage[x] = in.lookup_subpage[p];
      end

    // commits
    if (!recycle_sb)
      for (int x = 0; x < GEN_SB_LIMIT && commits < 3; x++)
        if (sb_state[x] == SB_PERMIT && sb_due[x] <= k) begin
          in.commit_valid[commits] = 1;
          in.commit_sb[commits] = x;
          commits++;
          sb_state[x] = SB_COMMIT;
          sb_due[x] = k + 2;
        end

    // drain, the longest waiting store first
    if (drains_enabled) begin
      int chosen = -1;
      for (int x = 0; x < GEN_SB_LIMIT; x++) begin
        bit go = sb_state[x] == SB_DRAINQ || (sb_state[x] == SB_COMMITTED && sb_due[x] <= k) ||
                 (sb_state[x] == SB_FLAGGED && sb_due[x] <= k && $urandom % 100 < flush_percent);
        if (go && !taken[x] && (chosen < 0 || sb_due[x] < sb_due[chosen])) chosen = x;
      end
      if (chosen >= 0) begin
        in.drain_valid = 1;
        in.drain_sb = chosen;
        sb_state[chosen] = SB_DRAIN;
        sb_due[chosen] = k + 2;
      end
    end

    // protocol errors
    // Every 7-bit sb_id names a shadow entry when there are 128 of them, so a PERMIT can no
    // longer be out of range and the errors left are commits of entries that are not uncommitted.
    if (allow_errors && error_percent > 0 && !recycle_sb)
      while (commits < 3 && $urandom % 100 < error_percent) begin
        int x;
        if (commits > 0 && $urandom % 3 == 0) begin
          int pick = $urandom % commits;
          x = in.commit_sb[pick];
        end else begin
          x = pick_free_sb(taken);
          if ($urandom % 2) begin
            for (int y = 0; y < GEN_SB_LIMIT; y++)
              if (sb_state[y] == SB_COMMITTED && !(in.drain_valid && in.drain_sb == y)) begin
                x = y;
                break;
              end
          end
        end
        if (x < 0) break;
        if (sb_state[x] == SB_FREE) taken[x] = 1;
        in.commit_valid[commits] = 1;
        in.commit_sb[commits] = x;
        commits++;
      end

    // walker bookkeeping for an accepted request
    if (walker_accept) begin
      if (!in.walker_op) begin
        int b = in.walker_slot % BANKS;
        slot_use[in.walker_slot] = 1;
        if (recent_count[b] == RECENT_PER_BANK) begin
          for (int j = 0; j + 1 < RECENT_PER_BANK; j++) recent_slot[b][j] = recent_slot[b][j + 1];
          recent_count[b]--;
        end
        recent_slot[b][recent_count[b]] = in.walker_slot;
        recent_count[b]++;
      end else if (in.walker_vector == 32'hffff_ffff) begin
        slot_use[in.walker_slot] = 2;
        releasing[in.walker_slot]++;
        remove_recent(in.walker_slot);
      end
    end
    return in;
  endfunction

  // RING LOOP
  bit [47:0] ring_request_flit;
  bit ring_request_pending = 0;
  bit ring_request_done = 0;
  int ring_request_sent = -10;
  bit [47:0] ring_response_flit;
  bit ring_response_valid;
  int ring_snapshot_reads = 0;

  // Snapshot reads as checked, kept while snapshot_logging is set.
  typedef struct {
    int edge_index;                           // ring edge at which the response was loaded
    real response_ns;
    bit [1:0] which;                          // 1 ERRORS, 2 STATUS
    bit [31:0] data;
    bit ok;
  } snapshot_read_t;
  snapshot_read_t snapshot_log[$];
  bit snapshot_logging = 0;
  // While set, the ring loop sends a read of ERRORS and of STATUS in turn in every ring cycle in
  // which it sends nothing else and the ring accepts transfers.
  bit snapshot_stream = 0;
  bit stream_status = 0;
  // While set, the ring loop writes config_stream_value to CONFIG in every ring cycle whose index
  // is a multiple of config_stream_every, ahead of the snapshot reads. In ring cycle
  // config_switch_cycle it writes config_switch_value instead and ends the stream.
  bit config_stream = 0;
  bit [1:0] config_stream_value = '0;
  int config_stream_every = 2;
  int config_stream_writes = 0;
  int config_switch_cycle = -10;
  bit [1:0] config_switch_value = '0;
  int config_switches = 0;
  // Flits sent in given ring cycles, ahead of every other request.
  bit [47:0] ring_planned [int];

  always @(negedge ring_clk) if (clocks_started) ring_cycle_work();

  function automatic bit [47:0] random_flit();
    bit [1:0] kind = $urandom;
    bit [6:0] node = $urandom % 4 == 0 ? ring_node_id : 7'($urandom);
    bit [6:0] address = $urandom % 8 == 0 ? 7'($urandom) : 7'($urandom % 4);
    if (kind == 2'd1 && node == ring_node_id && address == REG_CONFIG) kind = 2'd0;
    return {kind, node, address, 32'($urandom)};
  endfunction

  task automatic ring_cycle_work();
    int j = ring_cycle;
    ring_outputs_t expected = model.ring_out;
    real capture_ns = ring_next_edge_ns + ring_stretch_ns;
    bit send = 0;
    bit [47:0] flit = '0;

    if (expected.known) begin
      expect_equal(ring_out_valid, expected.valid, "ring_out_valid");
      if (expected.valid && ring_out_valid === 1'b1) begin
        if (expected.snapshot != 0) begin
          string text;
          bit ok;
          expect_equal(ring_out_flit[47:32], expected.flit[47:32], "ring_out_flit header");
          checks++;
          ring_snapshot_reads++;
          ok = model.snapshot_ok(expected.snapshot, ring_out_flit[31:0], $realtime - RING_PERIOD_NS / 2.0, j, text);
          if (!ok)
            fail($sformatf("ring_out_flit %s read data %0h, the core held %s", expected.snapshot == 1 ? "ERRORS" : "STATUS",
                           ring_out_flit[31:0], text));
          if (snapshot_logging)
            snapshot_log.push_back('{edge_index: j, response_ns: $realtime - RING_PERIOD_NS / 2.0, which: expected.snapshot,
                                     data: ring_out_flit[31:0], ok: ok});
        end else begin
          expect_equal(ring_out_flit, expected.flit, "ring_out_flit");
        end
      end
    end
    if (j == ring_request_sent + 2) begin
      ring_response_flit = ring_out_flit;
      ring_response_valid = ring_out_valid;
      ring_request_done = 1;
      if (ring_resets_done > 0 && ring_request_sent == ring_release_edge + 2) first_cycle_flits++;
    end

    if (ring_stretch_ns > 0.0) begin
      ring_next_edge_ns = round_ps(ring_next_edge_ns + ring_stretch_ns);
      ring_stretch_ns = 0.0;
    end
    capture_ns = ring_next_edge_ns;
    if (ring_low_at(capture_ns)) begin
      send = $urandom % 2;
      flit = {$urandom, $urandom};
      if ($urandom % 2) flit[47:32] = {2'd1, ring_node_id, REG_CONFIG};
    end else if (ring_resets_done > 0 && j + 1 >= ring_release_edge && j + 1 <= ring_release_edge + 2) begin
      send = 0;
    end else if (ring_planned.exists(j)) begin
      send = 1;
      flit = ring_planned[j];
      ring_planned.delete(j);
    end else if (ring_request_pending) begin
      send = 1;
      flit = ring_request_flit;
      ring_request_pending = 0;
      ring_request_sent = j;
    end else if (config_stream && j == config_switch_cycle) begin
      send = 1;
      flit = {2'd1, ring_node_id, REG_CONFIG, 30'd0, config_switch_value};
      config_stream = 0;
      config_switches++;
    end else if (config_stream && j % config_stream_every == 0) begin
      send = 1;
      flit = {2'd1, ring_node_id, REG_CONFIG, 30'd0, config_stream_value};
      config_stream_writes++;
    end else if (snapshot_stream) begin
      send = 1;
      flit = {2'd0, ring_node_id, stream_status ? REG_STATUS : REG_ERRORS, 32'($urandom)};
      stream_status = !stream_status;
    end else if (ring_background_percent > 0 && $urandom % 100 < ring_background_percent) begin
      send = 1;
      flit = random_flit();
    end
    ring_in_valid = send;
    ring_in_flit = send ? flit : 48'($urandom);
    model.ring_step(j + 1, capture_ns, send, flit, ring_node_id);
    if (model.ring_in_reset) ring_reset_pending = 0;
    -> ring_tick;
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(int n);
    repeat (n) @(core_tick);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(ring_tick);
  endtask

  task automatic cycle_with(core_inputs_t in);
    plan = in;
    plan_valid = 1;
    @(core_tick);
  endtask

  task automatic ring_transfer(bit [47:0] flit, output bit [47:0] response);
    ring_request_done = 0;
    ring_request_flit = flit;
    ring_request_pending = 1;
    wait (ring_request_done);
    response = ring_response_flit;
  endtask

  task automatic ring_read(bit [6:0] address, output bit [31:0] data);
    bit [47:0] response;
    ring_transfer({2'd0, ring_node_id, address, 32'd0}, response);
    expect_equal(response[47:32], {2'd2, ring_node_id, address}, "read response header");
    data = response[31:0];
  endtask

  task automatic ring_write(bit [6:0] address, bit [31:0] value, output bit [31:0] data);
    bit [47:0] response;
    ring_transfer({2'd1, ring_node_id, address, value}, response);
    expect_equal(response[47:32], {2'd3, ring_node_id, address}, "write response header");
    data = response[31:0];
  endtask

  // Stretches one low phase of ring_clk, which steps its phase against clk. The copy windows
  // are counted in ring periods, so this waits until no window is open.
  task automatic step_ring_phase(real step_ns);
    wait_settled();
    ring_stretch_ns = step_ns;
    wait_ring_cycles(2);
  endtask

  task automatic wait_settled();
    while (model.window_active) @(core_tick);
  endtask

  task automatic wait_core_running();
    while (core_reset_pending || !model.core_running()) @(core_tick);
  endtask

  // Waits for the ring reset input to fall, so that a request queued next goes out in the
  // first accepted ring cycle.
  task automatic wait_ring_reset_seen();
    while (ring_reset_pending) @(ring_tick);
  endtask

  // Writes CONFIG with the walker and error events held back while the core copy settles.
  task automatic write_config(bit [1:0] value);
    bit [31:0] data;
    bit saved_walker = quiet_walker;
    bit saved_errors = quiet_errors;
    quiet_walker = 1;
    quiet_errors = 1;
    wait_settled();
    wait_cycles(12);
    ring_write(REG_CONFIG, {30'd0, value}, data);
    expect_equal(data, value, "CONFIG write response");
    wait_settled();
    wait_cycles(2);
    quiet_walker = saved_walker;
    quiet_errors = saved_errors;
  endtask

  // Reads the registers once the core copy has settled. The ring loop checks the snapshot data
  // of ERRORS and STATUS against the values the core held.
  task automatic check_registers(string where);
    bit [31:0] data;
    wait_settled();
    wait_ring_cycles(14);
    ring_read(REG_STATUS, data);
    ring_read(REG_ERRORS, data);
    ring_read(REG_CONFIG, data);
    expect_equal(data, model.ring_config, {where, " CONFIG"});
  endtask

  task automatic read_errors_exact(string where, bit [31:0] value);
    bit [31:0] data;
    wait_settled();
    wait_ring_cycles(14);
    ring_read(REG_ERRORS, data);
    expect_equal(data, value, {where, " ERRORS"});
    expect_equal({model.protocol_count[15:0], model.parity_count[15:0]}, value, {where, " ERRORS in the model"});
  endtask

  task automatic wait_walker_idle();
    int guard = 0;
    while ((dut_outstanding != 0 || model.owed != 0 || model.queue_count() != 0) && guard < 4000) begin
      @(core_tick);
      guard++;
    end
    require(guard < 4000, "walker requests all acknowledged");
  endtask

  task automatic stop_traffic();
    lookup_percent = 0;
    walker_percent = 0;
    error_percent = 0;
    drains_enabled = 1;
    target_committed = 0;
  endtask

  // Lets every generator store commit and drain, and every request complete.
  task automatic quiesce();
    int guard = 0;
    stop_traffic();
    recycle_sb = 0;
    forever begin
      bit busy = 0;
      for (int x = 0; x < GEN_SB_LIMIT; x++)
        if (sb_state[x] != SB_FREE) busy = 1;
      if (!busy || guard > 3000) break;
      for (int x = 0; x < GEN_SB_LIMIT; x++)
        if (sb_state[x] == SB_FLAGGED || sb_state[x] == SB_RETRY) sb_state[x] = SB_DRAINQ;
      @(core_tick);
      guard++;
    end
    require(guard <= 3000, "store buffer drained");
    wait_walker_idle();
  endtask

  // DIRECTED SCRIPTS
  core_inputs_t script[$];

  function automatic void script_clear();
    script.delete();
  endfunction

  function automatic void script_reserve(int at);
    while (script.size() <= at) script.push_back('0);
  endfunction

  function automatic void script_lookup(int at, int pipe, bit [11:0] slot, bit [4:0] sub, bit [6:0] sb);
    script_reserve(at);
    script[at].lookup_valid[pipe] = 1;
    script[at].lookup_slot[pipe] = slot;
    script[at].lookup_subpage[pipe] = sub;
    script[at].lookup_sb[pipe] = sb;
  endfunction

  function automatic void script_commit(int at, bit [6:0] sb);
    script_reserve(at);
    for (int e = 0; e < 3; e++)
      if (!script[at].commit_valid[e]) begin
        script[at].commit_valid[e] = 1;
        script[at].commit_sb[e] = sb;
        return;
      end
    $display("BENCH FAIL script: more than three commits at offset %0d", at);
    errors++;
  endfunction

  function automatic void script_drain(int at, bit [6:0] sb);
    script_reserve(at);
    if (script[at].drain_valid) begin
      $display("BENCH FAIL script: two drains at offset %0d", at);
      errors++;
    end
    script[at].drain_valid = 1;
    script[at].drain_sb = sb;
  endfunction

  function automatic void script_walker(int at, bit op, bit [11:0] slot, bit [31:0] vector);
    script_reserve(at);
    script[at].walker_valid = 1;
    script[at].walker_op = op;
    script[at].walker_slot = slot;
    script[at].walker_vector = vector;
  endfunction

  // Plays the script and returns the cycle of its first step.
  task automatic script_play(output int base);
    base = -1;
    foreach (script[i]) begin
      if (script[i].walker_valid && model.core_out.ready !== 1'b1)
        fail($sformatf("script step %0d: walker request while the model shows ready low", i));
      cycle_with(script[i]);
      if (i == 0) base = core_cycle;
    end
  endtask

  function automatic bit [2:0] code_seen(int lookup_cycle, int pipe);
    int key = (lookup_cycle + 5) * 4 + pipe;
    if (!result_seen.exists(key)) return 3'd7;
    return result_seen[key];
  endfunction

  function automatic bit flag_seen(int cycle, int sb);
    if (!replay_seen.exists(cycle)) return 0;
    return replay_seen[cycle][sb];
  endfunction

  function automatic int ack_cycle(int request_cycle);
    int seq;
    if (!accept_seq_at.exists(request_cycle)) return -1;
    seq = accept_seq_at[request_cycle];
    if (!ack_cycle_of.exists(seq)) return -1;
    return ack_cycle_of[seq];
  endfunction

  // Fills a directed slot, first releasing it with a full invalidate when it holds a page.
  task automatic directed_fill(bit [11:0] slot, bit [31:0] vector);
    int base;
    bit from_queue;
    bit [33:0] word = model.current_word(slot, from_queue);
    wait_walker_idle();
    script_clear();
    if (!model.slot_released[slot] || word[32]) script_walker(0, 1, slot, 32'hffff_ffff);
    script_play(base);
    wait_walker_idle();
    script_clear();
    script_walker(0, 0, slot, vector);
    script_reserve(3);
    script_play(base);
    wait_walker_idle();
  endtask

  task automatic directed_invalidate(bit [11:0] slot, bit [31:0] mask);
    int base;
    wait_walker_idle();
    script_clear();
    script_walker(0, 1, slot, mask);
    script_play(base);
    wait_walker_idle();
  endtask

  // Looks the slot up on all three pipes and returns the codes seen.
  task automatic directed_lookup3(bit [11:0] slot, bit [4:0] sub, bit [6:0] sb, output bit [2:0] codes [3]);
    int base;
    script_clear();
    for (int p = 0; p < 3; p++) script_lookup(0, p, slot, sub, sb + p);
    script_reserve(6);
    script_play(base);
    for (int p = 0; p < 3; p++) codes[p] = code_seen(base, p);
  endtask

  task automatic drain_directed_entries();
    int base;
    script_clear();
    for (int x = GEN_SB_LIMIT; x < ENTRIES; x++) script_drain(x - GEN_SB_LIMIT, x);
    script_reserve(ENTRIES - GEN_SB_LIMIT + 3);
    script_play(base);
  endtask

  // RUN START AND END
  task automatic power_up();
    real core_rise = safe_time(55.0 + 2.0 * $urandom_range(0, 1000) / 1000.0);
    real ring_rise = safe_time(43.0 + 2.0 * $urandom_range(0, 1000) / 1000.0);
    core_fall_ns = -1.0;
    core_rise_ns = core_rise;
    ring_fall_ns = -1.0;
    ring_rise_ns = ring_rise;
    model.schedule_core_reset(-1.0e9, core_rise);
    model.schedule_ring_reset(-1.0e9, ring_rise);
    fork
      begin
        #(core_rise);
        rst_n = 1;
      end
      begin
        #(ring_rise);
        ring_rst_n = 1;
      end
    join_none
    clocks_started = 1;
    wait (core_cycle >= 0);
    core_release_edge = first_core_edge_after(core_rise);
    ring_release_edge = first_ring_edge_after(ring_rise);
    wait_core_running();
    wait_settled();
  endtask

  task automatic finish_run(longint minimum_checks);
    stop_traffic();
    ring_background_percent = 0;
    wait_cycles(20);
    wait_ring_cycles(4);
    $display("run %s: %0d checks, %0d requirement checks failed, %0d stimulus errors, results permit %0d fault %0d miss %0d replay %0d parity %0d",
             test_name, checks, requirement_failures, model.stimulus_errors, result_counts[0], result_counts[1],
             result_counts[2], result_counts[3], result_counts[4]);
    $display("run %s: %0d replay flags, %0d requests accepted, %0d acknowledged, largest ack %0d, most owed %0d, %0d matches, %0d releases",
             test_name, replay_flags_seen, dut_accepted, dut_acked, max_ack_count, max_outstanding, model.matches_done,
             model.releases_done);
    if (checks < minimum_checks) fail($sformatf("only %0d checks ran, %0d required", checks, minimum_checks));
    if (errors == 0 && model.stimulus_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, %0d stimulus errors", errors, model.stimulus_errors);
    $finish;
  endtask

  initial begin : watchdog
    static real limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL: watchdog expired at %0.3f ns", $realtime);
    $finish;
  end

  // TESTS
  // WORKLOAD
  task automatic test_workload();
    real lookups_per_cycle;
    real writes_per_cycle;
    bit [ENTRIES-1:0] case_flags;
    gen_on = 1;
    lookup_mode = MODE_DISTINCT;
    lookup_percent = 100;
    permit_percent = 15;
    miss_percent = 5;
    walker_percent = 100;
    invalidate_percent = 25;
    invalidate_recent_percent = 8;
    full_mask_percent = 80;
    commit_delay_max = 2;
    drain_delay_min = 1;
    drain_delay_max = 4;
    flush_percent = 50;
    ring_background_percent = 30;
    // The random invalidates rarely meet a store before its commit, so one is directed.
    replay_case_pending = 1;
    wait_cycles(400);

    measure_window(2400);

    lookups_per_cycle = real'(window_results) / window_cycles;
    writes_per_cycle = real'(window_accepts) / window_cycles;
    $display("FIGURE lookups_per_cycle %0.3f", lookups_per_cycle);
    $display("FIGURE walker_writes_per_cycle %0.3f", writes_per_cycle);
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    require(window_cycles >= 2000, "workload window of at least 2000 cycles");
    require(window_replays == 0, "no REPLAY in the conflict-free workload");
    require(window_results + window_replays == 3 * window_cycles, "three lookups in every workload cycle");
    require(window_accepts > window_cycles * 9 / 10, "walker requests accepted in most workload cycles");
    require(model.matches_done > 100, "invalidations matched during the workload");
    require(replay_flags_seen > 0, "replay flags during the workload");
    case_flags = flags_between(replay_case_cycle, replay_case_cycle + 40);
    require(replay_case_sb >= 0 && case_flags[replay_case_sb], "replay flag of the store on the directed invalidate's slot");
    quiesce();
    finish_run(50000);
  endtask

  // BANK CONFLICTS
  task automatic check_rotation(int base, int cycles, int pipe_a, int pipe_b, int pipe_c, string what);
    int previous = -1;
    for (int i = 0; i < cycles; i++) begin
      int winner = -1;
      int granted = 0;
      for (int p = 0; p < 3; p++)
        if ((p == pipe_a || p == pipe_b || p == pipe_c) && code_seen(base + i, p) != CODE_REPLAY) begin
          winner = p;
          granted++;
        end
      require(granted == 1, $sformatf("%s: one lookup granted in cycle %0d", what, i));
      if (previous >= 0 && pipe_c >= 0) require(winner == (previous + 1) % 3, $sformatf("%s: winner rotates in cycle %0d", what, i));
      if (previous >= 0 && pipe_c < 0) require(winner != previous, $sformatf("%s: winner alternates in cycle %0d", what, i));
      previous = winner;
    end
  endtask

  task automatic test_conflict();
    int base;
    int results_before;
    int replays_before;
    bit [11:0] slot_a = 12'hf05;
    bit [11:0] slot_b = 12'hf15;
    bit [11:0] slot_c = 12'hf25;
    bit [11:0] slot_d = 12'hf35;

    // slots for the same-slot phase
    gen_on = 1;
    walker_percent = 100;
    invalidate_percent = 0;
    wait_cycles(300);
    quiesce();

    // three lookups a cycle to one slot
    for (int b = 0; b < BANKS; b++)
      if (recent_count[b] > 0) same_slot = recent_slot[b][0];
    walker_avoid_bank = same_slot[3:0];
    walker_percent = 50;
    invalidate_percent = 30;
    recycle_sb = 1;
    lookup_mode = MODE_SAME_SLOT;
    lookup_percent = 100;
    permit_percent = 100;
    measure_window(1000);
    $display("same-slot phase: %0d results, %0d replays over %0d cycles, %0.3f granted lookups a cycle", window_results,
             window_replays, window_cycles, real'(window_results) / window_cycles);
    require(window_replays == 0 && window_results == 3 * window_cycles, "three same-slot lookups granted every cycle");
    lookup_percent = 0;
    wait_cycles(8);
    recycle_sb = 0;
    walker_avoid_bank = -1;
    for (int x = 0; x < GEN_SB_LIMIT; x++) sb_state[x] = SB_DRAINQ;
    quiesce();

    // mixed conflicts in a few banks
    few_banks[0] = $urandom % BANKS;
    few_banks[1] = (few_banks[0] + 1 + $urandom % 7) % BANKS;
    few_banks[2] = (few_banks[1] + 1 + $urandom % 7) % BANKS;
    if (few_banks[2] == few_banks[0]) few_banks[2] = (few_banks[2] + 1) % BANKS;
    few_rows[0] = $urandom % 240;
    few_rows[1] = (few_rows[0] + 1 + $urandom % 200) % 240;
    lookup_mode = MODE_FEW_BANKS;
    lookup_percent = 90;
    permit_percent = 50;
    walker_percent = 40;
    invalidate_percent = 40;
    error_percent = 2;
    ring_background_percent = 10;
    replays_before = result_counts[CODE_REPLAY];
    wait_cycles(1500);
    $display("mixed phase: %0d lookups replayed", result_counts[CODE_REPLAY] - replays_before);
    require(result_counts[CODE_REPLAY] - replays_before > 500, "bank conflicts in the mixed phase");

    // random banks with walker writes into looked-up banks
    lookup_mode = MODE_RANDOM;
    lookup_percent = 100;
    walker_percent = 100;
    invalidate_percent = 35;
    error_percent = 0;
    wait_cycles(800);
    quiesce();
    gen_on = 0;

    // rotating priority in one bank
    directed_fill(slot_a, 32'hffff_fffe);
    directed_fill(slot_b, 32'hffff_fffe);
    directed_fill(slot_c, 32'hffff_fffe);
    script_clear();
    for (int i = 0; i < 12; i++) begin
      script_lookup(i, 0, slot_a, 0, PROBE_SB);
      script_lookup(i, 1, slot_b, 0, PROBE_SB + 1);
      script_lookup(i, 2, slot_c, 0, PROBE_SB + 2);
    end
    for (int i = 12; i < 20; i++) begin
      script_lookup(i, 0, slot_a, 0, PROBE_SB);
      script_lookup(i, 2, slot_b, 0, PROBE_SB + 2);
    end
    for (int i = 20; i < 28; i++) begin
      script_lookup(i, 1, slot_c, 0, PROBE_SB + 1);
      script_lookup(i, 2, slot_a, 0, PROBE_SB + 2);
    end
    for (int i = 28; i < 40; i++) begin
      script_lookup(i, 0, slot_a, 0, PROBE_SB);
      script_lookup(i, 1, i % 2 ? slot_a : slot_b, 0, PROBE_SB + 1);
      script_lookup(i, 2, i % 3 ? slot_b : slot_a, 0, PROBE_SB + 2);
    end
    script_reserve(46);
    script_play(base);
    check_rotation(base, 12, 0, 1, 2, "three slots in one bank");
    check_rotation(base + 12, 8, 0, 2, -1, "pipes 0 and 2 in one bank");
    check_rotation(base + 20, 8, 1, 2, -1, "pipes 1 and 2 in one bank");
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 3; p++)
        if (i < 12 || (i >= 28)) require(code_seen(base + i, p) == CODE_FAULT || code_seen(base + i, p) == CODE_REPLAY,
                                         "rotation lookups return FAULT or REPLAY");

    // walker write into the looked-up bank
    wait_walker_idle();
    script_clear();
    for (int i = 0; i < 3; i++) begin
      script_lookup(i, 0, slot_a, 0, PROBE_SB);
      script_lookup(i, 1, slot_b, 0, PROBE_SB + 1);
      script_lookup(i, 2, slot_c, 0, PROBE_SB + 2);
    end
    script_walker(1, 0, slot_d, 32'h0000_ffff);
    for (int i = 3; i < 6; i++) begin
      script_lookup(i, 0, slot_a, 0, PROBE_SB);
      script_lookup(i, 1, slot_a, 0, PROBE_SB + 1);
      script_lookup(i, 2, slot_d, 0, PROBE_SB + 2);
    end
    script_walker(3, 1, slot_d, 32'hffff_ffff);
    script_reserve(12);
    script_play(base);
    if (!revision_b) begin
      for (int p = 0; p < 3; p++) require(code_seen(base + 1, p) == CODE_REPLAY, "lookups against the walker write replay");
      for (int p = 0; p < 3; p++) require(code_seen(base + 3, p) == CODE_REPLAY, "shared lookups against the walker write replay");
      require(code_seen(base + 2, 0) != CODE_REPLAY || code_seen(base + 2, 1) != CODE_REPLAY || code_seen(base + 2, 2) != CODE_REPLAY,
              "a lookup is granted after the walker write");
      for (int p = 0; p < 3; p++) if (code_seen(base + 0, p) != CODE_REPLAY)
        require(code_seen(base + 2, (p + 1) % 3) != CODE_REPLAY, "walker refusal leaves the rotation in place");
      require(code_seen(base + 4, 2) == CODE_PERMIT || code_seen(base + 4, 0) == CODE_FAULT, "lookups after the walker write");
    end
    wait_walker_idle();
    require(result_counts[CODE_PERMIT] > 3000, "same-slot permits counted");
    finish_run(60000);
  endtask

  // WRITE QUEUE BYPASS
  task automatic test_bypass();
    int base;
    int iteration = 0;
    gen_on = 0;
    ring_background_percent = 10;
    for (int op = 0; op < 2; op++)
      for (int d = -3; d <= 4; d++) begin
        bit [11:0] slot = {4'hf, 4'(iteration), 4'(iteration * 5 + 3)};
        bit [11:0] same_bank = slot ^ 12'h100;
        bit [11:0] other_bank = slot ^ 12'h001;
        bit [31:0] vector = 32'h5555_5558;
        bit [2:0] old_code = op ? CODE_PERMIT : CODE_MISS;
        bit [2:0] new_code = op ? CODE_MISS : CODE_PERMIT;
        iteration++;
        if (op) directed_fill(slot, vector);
        wait_walker_idle();
        script_clear();
        script_walker(3, op, slot, op ? 32'h0000_0008 : vector);
        script_lookup(3 + d, 0, slot, 3, PROBE_SB);
        script_lookup(3 + d, 1, same_bank, 3, PROBE_SB + 1);
        script_lookup(3 + d, 2, other_bank, 3, PROBE_SB + 2);
        script_lookup(3 + d + 1, 0, slot, 2, PROBE_SB);
        script_lookup(3 + d + 1, 1, slot, 3, PROBE_SB + 1);
        script_reserve(14);
        script_play(base);
        if (!revision_b) begin
          bit [2:0] expected = d < 0 ? old_code : d == 0 ? CODE_REPLAY : new_code;
          expect_equal(code_seen(base + 3 + d, 0), expected, $sformatf("bypass op %0d offset %0d, same slot", op, d));
          if (d == 0) expect_equal(code_seen(base + 3 + d, 1), CODE_REPLAY, "bypass, same bank at the write edge");
          require(code_seen(base + 3 + d, 2) != CODE_REPLAY, "bypass, other bank never replays");
          expect_equal(code_seen(base + 3 + d + 1, 1), d + 1 < 0 ? old_code : d + 1 == 0 ? CODE_REPLAY : new_code,
                       $sformatf("bypass op %0d offset %0d, next cycle", op, d + 1));
        end
        wait_walker_idle();
        drain_directed_entries();
      end

    // several requests for one slot back to back
    begin
      bit [11:0] slot = 12'hfe7;
      wait_walker_idle();
      script_clear();
      script_walker(0, 0, slot, 32'h0000_00f0);
      script_walker(1, 1, slot, 32'h0000_0010);
      script_walker(2, 1, slot, 32'hffff_ffff);
      for (int i = 0; i < 8; i++) begin
        script_lookup(i, 0, slot, 4, PROBE_SB);
        script_lookup(i, 1, slot, 5, PROBE_SB + 1);
        script_lookup(i, 2, slot ^ 12'h010, 4, PROBE_SB + 2);
      end
      script_reserve(14);
      script_play(base);
      if (!revision_b) begin
        expect_equal(code_seen(base + 0, 0), CODE_REPLAY, "queue sequence, lookup at the fill write");
        expect_equal(code_seen(base + 1, 0), CODE_REPLAY, "queue sequence, lookup at the first invalidate write");
        expect_equal(code_seen(base + 3, 0), CODE_MISS, "queue sequence, lookup after the last write");
      end
      wait_walker_idle();
    end

    // a queue that backs up behind lookups to the head's bank
    for (int round = 0; round < 2; round++) begin
      bit [11:0] hot = slot_in_bank(9 + round, 252);
      wait_walker_idle();
      script_clear();
      for (int i = 0; i < 10; i++) script_walker(i, 0, slot_in_bank(9 + round, 240 + i), 32'h0f0f_0f0f << (i % 4));
      for (int i = 0; i < 14; i++) begin
        script_lookup(i, 0, hot, 1, PROBE_SB);
        if (i >= 1) script_lookup(i, 1, slot_in_bank(9 + round, 240 + i - 1), 1, PROBE_SB + 1);
        if (i >= 2) script_lookup(i, 2, slot_in_bank(9 + round, 240 + i - 2), 2, PROBE_SB + 2);
      end
      script_reserve(24);
      script_play(base);
      wait_walker_idle();
      for (int i = 0; i < 10; i++) directed_invalidate(slot_in_bank(9 + round, 240 + i), 32'hffff_ffff);
    end

    // two fills of one bank back to back while a lookup names the bank in every cycle: each
    // waits at most four cycles from its acceptance, also behind the other, so a fill presented
    // in cycle c is acknowledged by cycle c + 7 (c + 3 in the base)
    for (int round = 0; round < 2; round++) begin
      bit [11:0] first = slot_in_bank(13 + round, 244);
      bit [11:0] second = slot_in_bank(13 + round, 245);
      wait_walker_idle();
      script_clear();
      script_walker(1, 0, first, 32'hffff_ffff);
      script_walker(2, 0, second, 32'hffff_ffff);
      for (int i = 0; i < 16; i++) script_lookup(i, i % 3, slot_in_bank(13 + round, 248 + i % 4), 0, PROBE_SB + i % 3);
      script_reserve(24);
      script_play(base);
      wait_walker_idle();
      require(ack_cycle(base + 1) >= 0 && ack_cycle(base + 1) <= base + 1 + (revision_b ? 7 : 3), "a lone fill waits at most four cycles");
      require(ack_cycle(base + 2) >= 0 && ack_cycle(base + 2) <= base + 2 + (revision_b ? 7 : 3),
              "a fill queued behind another waits at most four cycles from its acceptance");
      directed_invalidate(first, 32'hffff_ffff);
      directed_invalidate(second, 32'hffff_ffff);
      drain_directed_entries();
    end
    require(result_counts[CODE_PERMIT] > 10 && result_counts[CODE_MISS] > 10, "bypass lookups saw both words");
    finish_run(3000);
  endtask

  // INVALIDATION AND RECONCILER
  // Store 100 reads the slot before the invalidate and commits at a swept offset from its flag.
  task automatic r1_case(int d, bit [11:0] slot);
    int base;
    int ack;
    int expected_ack;
    bit member = d <= 0;
    directed_fill(slot, 32'hffff_ffff);
    directed_fill(slot ^ 12'h010, 32'hffff_ffff);
    script_clear();
    script_lookup(0, 0, slot, 3, 100);
    script_lookup(0, 1, slot, 7, 101);
    script_lookup(0, 2, slot, 9, 102);
    script_lookup(1, 0, slot, 10, 106);
    script_lookup(1, 1, slot ^ 12'h010, 3, 108);
    script_lookup(3, 0, slot, 4, 103);
    script_walker(4, 1, slot, ~32'h0000_0200);
    script_lookup(4, 1, slot, 5, 104);
    script_lookup(5, 2, slot, 6, 105);
    script_commit(5, 101);
    script_commit(5, 102);
    script_commit(6, 108);
    script_drain(7, 106);
    script_commit(10 + d, 100);
    script_drain(12, 101);
    script_drain(27 + d, 100);
    script_drain(40, 103);
    script_drain(41, 102);
    script_drain(42, 108);
    script_drain(43, 104);
    script_drain(44, 105);
    script_reserve(50);
    script_play(base);

    if (!revision_b) begin
      for (int p = 0; p < 3; p++) expect_equal(code_seen(base, p), CODE_PERMIT, "R1 stores read the old word");
      expect_equal(code_seen(base + 3, 0), CODE_PERMIT, "R1 in-flight store reads the old word");
      expect_equal(code_seen(base + 4, 1), CODE_REPLAY, "R1 lookup at the write edge");
      expect_equal(code_seen(base + 5, 2), CODE_MISS, "R1 lookup after the write");
      expect_equal(flag_seen(base + 10, 100), d >= -2, $sformatf("R1 flag of store 100, commit offset %0d", d));
      expect_equal(flag_seen(base + 10, 103), 1, "R1 flag of the in-flight store");
      expect_equal(flag_seen(base + 10, 106), 1, "R1 flag of the store drained at the match edge");
      expect_equal(flag_seen(base + 10, 101), 0, "R1 no flag for the committed store");
      expect_equal(flag_seen(base + 10, 102), 0, "R1 no flag outside the mask");
      expect_equal(flag_seen(base + 10, 108), 0, "R1 no flag for another slot");
      ack = ack_cycle(base + 4);
      expected_ack = member ? base + 32 + d : base + 17;
      expect_equal(ack, expected_ack, $sformatf("R1 acknowledgment cycle, commit offset %0d", d));
      if (member) require(ack >= base + 27 + d + 2 + 3, "R1 acknowledgment after the drain of the committed store");
    end
    wait_walker_idle();
  endtask

  function automatic bit [ENTRIES-1:0] flags_between(int first, int last);
    bit [ENTRIES-1:0] flags = '0;
    for (int c = first; c <= last; c++)
      if (replay_seen.exists(c)) flags |= replay_seen[c];
    return flags;
  endfunction

  task automatic drain_all_entries();
    int base;
    script_clear();
    for (int x = 0; x < ENTRIES; x++) script_drain(x, x);
    script_reserve(ENTRIES + 3);
    script_play(base);
  endtask

  // Allocates every entry at one slot and sub-page, then at the complement of both, so each
  // stored slot and sub-page bit of every entry meets a match at 0 and at 1.
  task automatic shadow_sweep();
    bit [11:0] slots [2] = '{12'h5a6, 12'ha59};
    bit [4:0] subpages [2] = '{5'd21, 5'd10};
    for (int pass = 0; pass < 2; pass++) begin
      int base;
      int first;
      bit [11:0] slot = slots[pass];
      bit [4:0] sub = subpages[pass];
      directed_fill(slot, 32'hffff_ffff);
      script_clear();
      for (int x = 0; x < ENTRIES; x++) script_lookup(x / 3, x % 3, slot, sub, x);
      script_reserve(ENTRIES / 3 + 8);
      script_play(base);
      for (int x = 0; x < ENTRIES; x++)
        expect_equal(code_seen(base + x / 3, x % 3), CODE_PERMIT, $sformatf("shadow sweep allocation of entry %0d", x));

      // masks and slots that miss every entry
      first = core_cycle;
      directed_invalidate(slot, ~(32'h1 << sub));
      directed_invalidate(slot ^ 12'h800, 32'hffff_ffff);
      directed_invalidate(slot ^ 12'h001, 32'hffff_ffff);
      expect_equal(flags_between(first, core_cycle), '0, "shadow sweep flags without a match");

      first = core_cycle;
      directed_invalidate(slot, 32'h1 << sub);
      expect_equal(flags_between(first, core_cycle), {ENTRIES{1'b1}}, $sformatf("shadow sweep flags at slot %03h", slot));
    end
    drain_all_entries();
    directed_invalidate(slots[0], 32'hffff_ffff);
    directed_invalidate(slots[1], 32'hffff_ffff);
  endtask

  // Every entry is flagged while uncommitted and commits inside the pending window, on the
  // match edge or staggered against the other entries of its triple, and must then hold the
  // acknowledgment until its drain. The swept invalidate joins set 0 in the first four rounds
  // and set 1 in the last four. When the open set is the other one, an invalidate of another
  // slot goes first and takes it.
  // Only the entry drained last shows in the acknowledgment, so each staggered order drains
  // another position last, and that position commits at M + 3. Across the three orders every
  // entry is drained last with its pending bit carried to M + 3, in each set.
  task automatic commit_window_sweep(bit [11:0] slot);
    for (int round = 0; round < 8; round++)
      for (int first = 0; first < ENTRIES; first += first % 8 == 6 ? 2 : 3) begin
        int base;
        int last = first % 8 == 6 ? first + 1 : first + 2;
        int order = round % 4;                  // 0 on the match edge, 1 in order, 2 reversed, 3 middle last
        int tail = order == 2 ? 0 : order == 3 ? 1 : last - first;
        int shift;
        directed_fill(slot, 32'hffff_ffff);
        shift = model.open_set == round / 4 ? 0 : 2;
        script_clear();
        if (shift != 0) script_walker(0, 1, slot ^ 12'h001, 32'hffff_ffff);
        for (int x = first; x <= last; x++) script_lookup(0, x - first, slot, 7, x);
        script_walker(2 + shift, 1, slot, 32'hffff_ffff);
        for (int x = first; x <= last; x++) begin
          int q = x - first;
          int offset = order == 0 ? 5 : order == 1 ? 6 + q : order == 2 ? 8 - q : q == 0 ? 6 : q == 1 ? 8 : 7;
          int rank = q == tail ? last - first : q > tail ? q - 1 : q;
          script_commit(offset + shift, x);
          script_drain(20 + shift + rank, x);
        end
        script_reserve(40);
        script_play(base);
        for (int x = first; x <= last; x++)
          expect_equal(flag_seen(base + 8 + shift, x), order != 0, $sformatf("commit sweep round %0d, flag of entry %0d", round, x));
        expect_equal(ack_cycle(base + 2 + shift), base + 25 + shift + last - first,
                     $sformatf("commit sweep round %0d, acknowledgment of entries %0d to %0d", round, first, last));
        wait_walker_idle();
      end
  endtask

  task automatic test_invalidate();
    int base;
    int flags_before;
    bit [11:0] s1;
    bit [11:0] s2;
    gen_on = 0;
    ring_background_percent = 10;

    for (int d = -4; d <= 6; d++) r1_case(d, {4'hf, 4'(d + 4), 4'(d * 3 + 12)});

    // a second match into the set holds the pending window open
    s1 = 12'hfc1;
    s2 = 12'hfc2;
    directed_fill(s1, 32'hffff_ffff);
    directed_fill(s2, 32'hffff_ffff);
    script_clear();
    script_lookup(0, 0, s1, 3, 100);
    script_walker(4, 1, s1, 32'hffff_ffff);
    script_walker(5, 1, s2, 32'hffff_ffff);
    script_commit(11, 100);
    script_drain(30, 100);
    script_reserve(45);
    script_play(base);
    if (!revision_b) begin
      expect_equal(flag_seen(base + 10, 100), 1, "window extension, flag");
      expect_equal(ack_cycle(base + 4), base + 35, "window extension, first invalidate held by the late commit");
      expect_equal(ack_cycle(base + 5), base + 35, "window extension, second invalidate of the same set");
    end
    wait_walker_idle();

    // one entry pending in both sets
    s1 = 12'hfc3;
    directed_fill(s1, 32'hffff_ffff);
    script_clear();
    script_lookup(0, 0, s1, 3, 100);
    script_walker(4, 1, s1, 32'h0000_0008);
    script_walker(6, 1, s1, 32'h0000_0018);
    script_commit(10, 100);
    script_drain(30, 100);
    script_reserve(45);
    script_play(base);
    if (!revision_b) begin
      expect_equal(flag_seen(base + 10, 100), 1, "two sets, first flag");
      expect_equal(flag_seen(base + 12, 100), 1, "two sets, second flag");
      expect_equal(ack_cycle(base + 4), base + 35, "two sets, first release");
      expect_equal(ack_cycle(base + 6), base + 36, "two sets, second release");
    end
    wait_walker_idle();

    // an allocation wins over a drain of the same entry
    s1 = 12'hfc4;
    s2 = 12'hfc5;
    directed_fill(s1, 32'hffff_ffff);
    directed_fill(s2, 32'hffff_ffff);
    script_clear();
    script_lookup(0, 0, s1, 3, 107);
    script_commit(5, 107);
    script_lookup(7, 1, s2, 3, 107);
    script_drain(10, 107);
    script_walker(14, 1, s2, 32'hffff_ffff);
    script_drain(25, 107);
    script_reserve(40);
    script_play(base);
    if (!revision_b) expect_equal(flag_seen(base + 20, 107), 1, "allocation at the drain edge keeps the entry");
    wait_walker_idle();

    // invalidate with no store, and fills queued behind a held invalidate
    s1 = 12'hfc6;
    directed_fill(s1, 32'hffff_ffff);
    script_clear();
    script_walker(0, 1, 12'hfc7, 32'hffff_ffff);
    script_reserve(14);
    script_play(base);
    if (!revision_b) expect_equal(ack_cycle(base), base + 11, "invalidate without stores acknowledged at W+9");
    script_clear();
    script_lookup(0, 0, s1, 3, 100);
    script_commit(5, 100);
    script_walker(8, 1, s1, 32'hffff_ffff);
    script_walker(9, 0, 12'hfc8, 32'h1234_5678);
    script_walker(10, 0, 12'hfc9, 32'h8765_4321);
    script_drain(40, 100);
    script_reserve(50);
    script_play(base);
    if (!revision_b) begin
      expect_equal(ack_cycle(base + 8), base + 45, "held invalidate released after the drain");
      expect_equal(ack_cycle(base + 9), base + 45, "fill acknowledged with the older invalidate");
      expect_equal(ack_cycle(base + 10), base + 45, "second fill acknowledged with the older invalidate");
    end
    wait_walker_idle();
    directed_invalidate(12'hfc8, 32'hffff_ffff);
    directed_invalidate(12'hfc9, 32'hffff_ffff);

    shadow_sweep();
    commit_window_sweep(12'hfd3);

    // random invalidation traffic on a few slots
    gen_on = 1;
    few_banks[0] = 2;
    few_banks[1] = 7;
    few_banks[2] = 11;
    few_rows[0] = 17;
    few_rows[1] = 130;
    lookup_mode = MODE_FEW_BANKS;
    lookup_percent = 60;
    permit_percent = 70;
    walker_percent = 30;
    invalidate_percent = 35;
    full_mask_percent = 85;
    commit_delay_max = 20;
    drain_delay_min = 2;
    drain_delay_max = 15;
    flush_percent = 30;
    flags_before = replay_flags_seen;
    wait_cycles(2500);
    require(replay_flags_seen - flags_before > 40, "replay flags in random invalidation traffic");
    quiesce();
    finish_run(20000);
  endtask

  // DRAINS HELD UNDER FILLS
  task automatic test_drain_hold();
    int holds [3] = '{300, 200, 400};
    gen_on = 1;
    lookup_mode = MODE_RANDOM;
    walker_percent = 100;
    invalidate_percent = 0;
    wait_cycles(200);
    lookup_percent = 60;
    permit_percent = 70;
    miss_percent = 2;
    commit_delay_max = 2;
    ring_background_percent = 10;
    wait_cycles(100);
    foreach (holds[i]) begin
      int full_before = owed_full_cycles;
      drains_enabled = 0;
      target_committed = 1;
      invalidate_percent = 15;
      wait_cycles(holds[i]);
      require(owed_full_cycles - full_before > 20, $sformatf("32 requests owed during hold %0d", i));
      target_committed = 0;
      drains_enabled = 1;
      wait_cycles(300);
    end
    quiesce();
    require(dut_outstanding == 0 && dut_acked == dut_accepted, "every request acknowledged exactly once");
    require(max_outstanding == OWED_LIMIT, "owed count reaches 32 and no further");
    require(max_ack_count >= 16, "one acknowledgment pays off many requests");
    finish_run(30000);
  endtask

  // PARITY INJECTION AND RING REGISTERS
  task automatic expect_codes(bit [11:0] slot, bit [4:0] sub, bit [2:0] code, string what);
    bit [2:0] codes [3];
    directed_lookup3(slot, sub, PROBE_SB, codes);
    for (int p = 0; p < 3; p++) expect_equal(codes[p], code, $sformatf("%s, pipe %0d", what, p));
  endtask

  task automatic write_config_word(bit [31:0] value);
    bit [31:0] data;
    quiet_walker = 1;
    quiet_errors = 1;
    wait_settled();
    wait_cycles(12);
    ring_write(REG_CONFIG, value, data);
    expect_equal(data, value & 32'h3, "CONFIG write response");
    wait_settled();
    quiet_walker = 0;
    quiet_errors = 0;
  endtask

  // COUNT_CLEAR PULSES
  // With the handshake idle, CONFIG is written to 10 and two ring periods later back to 00. The
  // core copy must take the 10, which clears both counters for good. The first write steps
  // through six ring phases, because a handshake that kept resending would carry the 10 only
  // when one of its transfers happened to start in those two periods.
  task automatic count_clear_pulses(bit [11:0] parity_slot);
    int pulses_before = model.pulses_done;
    for (int i = 0; i < 8; i++) begin
      int base;
      int first;
      script_clear();
      script_commit(0, 103);
      script_commit(0, 104);
      script_reserve(4);
      script_play(base);
      expect_codes(parity_slot, 5, CODE_PARITY, "parity lookups before a COUNT_CLEAR pulse");
      require(model.protocol_count >= 2 && model.parity_count >= 3, "counts before a COUNT_CLEAR pulse");
      read_errors_exact("before a COUNT_CLEAR pulse", {model.protocol_count[15:0], model.parity_count[15:0]});

      first = ring_cycle + 3;
      while (first % 6 != i % 6 || !model.handshake_idle_at(ring_edge_ns(first + 1))) first++;
      ring_planned[first] = {2'd1, ring_node_id, REG_CONFIG, 32'h0000_0002};
      ring_planned[first + 2] = {2'd1, ring_node_id, REG_CONFIG, 32'h0000_0000};
      wait_ring_cycles(first + 5 - ring_cycle);
      wait_settled();
      read_errors_exact($sformatf("after COUNT_CLEAR pulse %0d", i), 32'h0);
    end
    require(model.pulses_done - pulses_before == 8, "every COUNT_CLEAR pulse followed as a pulse");
    expect_codes(parity_slot, 5, CODE_PARITY, "parity lookups after the COUNT_CLEAR pulses");
    read_errors_exact("after the COUNT_CLEAR pulses", 32'h0000_0003);
  endtask

  task automatic test_parity();
    int base;
    bit [31:0] data;
    bit [47:0] response;
    bit [47:0] flit;
    bit [11:0] p1 = 12'hf01;
    bit [11:0] p2 = 12'hf12;
    bit [11:0] p3 = 12'hf23;
    bit [11:0] p4 = 12'hf34;
    gen_on = 0;
    ring_background_percent = 10;

    // one injected fill
    write_config(2'b01);
    wait_ring_cycles(14);
    ring_read(REG_STATUS, data);
    expect_equal(data, 32'h3, "STATUS with injection armed");
    directed_fill(p1, 32'hffff_fff0);
    expect_codes(p1, 5, CODE_PARITY, "injected fill");
    expect_codes(p1, 1, CODE_PARITY, "injected fill, clear sub-page");
    wait_ring_cycles(14);
    ring_read(REG_STATUS, data);
    expect_equal(data, 32'h1, "STATUS after the arm is spent");
    read_errors_exact("after one injection", 32'h0000_0006);

    // the arm is spent, and rewriting 1 does not arm again
    directed_fill(p2, 32'hffff_ffff);
    expect_codes(p2, 5, CODE_PERMIT, "fill after the spent arm");
    write_config(2'b01);
    directed_fill(p3, 32'hffff_fffe);
    expect_codes(p3, 0, CODE_FAULT, "fill after rewriting INJECT_ARM");

    // an injected invalidate reads as PARITY, not MISS
    write_config(2'b00);
    write_config(2'b01);
    directed_invalidate(p2, 32'h0000_00ff);
    expect_codes(p2, 5, CODE_PARITY, "injected invalidate");

    // clearing INJECT_ARM disarms
    write_config(2'b00);
    write_config(2'b01);
    write_config(2'b00);
    directed_fill(p4, 32'hffff_ffff);
    expect_codes(p4, 9, CODE_PERMIT, "fill after disarming");
    read_errors_exact("after three injections", 32'h0000_0009);

    // COUNT_CLEAR holds both counters at 0
    write_config(2'b10);
    read_errors_exact("with COUNT_CLEAR", 32'h0);
    expect_codes(p1, 5, CODE_PARITY, "parity lookups under COUNT_CLEAR");
    read_errors_exact("parity under COUNT_CLEAR", 32'h0);
    write_config(2'b00);
    expect_codes(p1, 5, CODE_PARITY, "parity lookups after COUNT_CLEAR");
    read_errors_exact("parity after COUNT_CLEAR", 32'h0000_0003);
    count_clear_pulses(p1);

    // protocol errors
    // The lookups of entries 120 and 127 allocate, since every sb_id is in range with 128
    // entries, and count no error.
    script_clear();
    script_commit(0, 100);
    script_lookup(0, 0, p4, 3, 101);
    script_lookup(1, 0, p4, 3, 120);
    script_lookup(1, 1, p4, 3, 127);
    script_lookup(1, 2, p3, 0, 126);
    script_commit(6, 101);
    script_commit(6, 101);
    script_commit(6, 101);
    script_commit(9, 101);
    script_commit(9, 102);
    script_commit(9, 102);
    script_drain(12, 101);
    script_drain(13, 100);
    script_drain(14, 120);
    script_drain(15, 127);
    script_reserve(20);
    script_play(base);
    read_errors_exact("after protocol errors", {16'd6, 16'd3});

    // both counters saturate
    for (int i = 0; i < 21900; i++) begin
      core_inputs_t in = '0;
      for (int p = 0; p < 3; p++) begin
        in.lookup_valid[p] = 1;
        in.lookup_slot[p] = p1;
        in.lookup_subpage[p] = $urandom;
        in.lookup_sb[p] = PROBE_SB + p;
        in.commit_valid[p] = 1;
        in.commit_sb[p] = 103 + p;
      end
      cycle_with(in);
    end
    wait_cycles(8);
    read_errors_exact("saturated counters", 32'hffff_ffff);
    write_config(2'b10);
    read_errors_exact("saturated counters cleared", 32'h0);
    write_config(2'b00);
    read_errors_exact("counters after clearing", 32'h0);

    // register map
    ring_write(REG_ERRORS, 32'h1234_5678, data);
    ring_write(REG_STATUS, 32'hffff_ffff, data);
    ring_read(REG_ERRORS, data);
    expect_equal(data, 32'h0, "ERRORS after writes to read-only registers");
    ring_write(7'h05, 32'hdead_beef, data);
    expect_equal(data, 32'h0, "write response of an unused address");
    ring_read(7'h7f, data);
    expect_equal(data, 32'h0, "unused address 7f");
    ring_read(7'h03, data);
    expect_equal(data, 32'h0, "unused address 03");
    write_config_word(32'hffff_fffc);
    ring_read(REG_CONFIG, data);
    expect_equal(data, 32'h0, "CONFIG upper bits read as 0");
    flit = {2'd1, ring_node_id ^ 7'h11, REG_CONFIG, 32'h0000_0003};
    ring_transfer(flit, response);
    expect_equal(response, flit, "request to another node passes");
    flit = {2'd2, ring_node_id, REG_CONFIG, 32'h0000_0003};
    ring_transfer(flit, response);
    expect_equal(response, flit, "response naming this node passes");
    flit = {2'd3, ring_node_id, REG_ERRORS, 32'h5555_aaaa};
    ring_transfer(flit, response);
    expect_equal(response, flit, "write response naming this node passes");
    ring_read(REG_CONFIG, data);
    expect_equal(data, 32'h0, "CONFIG unchanged by passing flits");
    ring_background_percent = 70;
    wait_ring_cycles(300);
    require(parity_results >= 65535, "parity results reached saturation");
    require(ring_snapshot_reads > 20, "snapshot reads checked");
    finish_run(200000);
  endtask

  // RESETS
  function automatic void traffic_mix();
    gen_on = 1;
    lookup_mode = $urandom % 2 ? MODE_RANDOM : MODE_DISTINCT;
    lookup_percent = 60 + $urandom % 41;
    permit_percent = 50;
    miss_percent = 10;
    walker_percent = 50 + $urandom % 51;
    invalidate_percent = 30;
    full_mask_percent = 70;
    commit_delay_max = 4;
    drain_delay_min = 1;
    drain_delay_max = 20;
    error_percent = 3;
    ring_background_percent = 30;
  endfunction

  // Checks that the restored core copy is in force, by STATUS once settled and by the parity of
  // the first fill.
  task automatic check_copy_after_reset(string where, int index);
    bit [31:0] data;
    bit [11:0] slot = {4'hf, 8'(index)};
    bit injected;
    bit saved_gen = gen_on;
    quiet_walker = 1;
    quiet_errors = 1;
    wait_core_running();
    wait_settled();
    wait_ring_cycles(14);
    ring_read(REG_STATUS, data);
    expect_equal(data, {30'd0, model.ring_config[0], 1'b1}, {where, " STATUS after the resend"});
    ring_read(REG_CONFIG, data);
    expect_equal(data, model.ring_config, {where, " CONFIG"});
    injected = model.ring_config[0];
    gen_on = 0;
    wait_cycles(12);
    directed_fill(slot, 32'hffff_ffff);
    expect_codes(slot, 6, injected ? CODE_PARITY : CODE_PERMIT, {where, " first fill after the reset"});
    directed_invalidate(slot, 32'hffff_ffff);
    drain_directed_entries();
    gen_on = saved_gen;
    quiet_walker = 0;
    quiet_errors = 0;
  endtask

  task automatic sweep_all_slots(string where);
    int base;
    int misses = 0;
    for (int i = 0; i < (SLOTS + 2) / 3; i++) begin
      core_inputs_t in = '0;
      for (int p = 0; p < 3; p++)
        if (3 * i + p < SLOTS) begin
          in.lookup_valid[p] = 1;
          in.lookup_slot[p] = 3 * i + p;
          in.lookup_subpage[p] = $urandom;
          in.lookup_sb[p] = PROBE_SB + p;
        end
      cycle_with(in);
      if (i == 0) base = core_cycle;
    end
    wait_cycles(6);
    for (int i = 0; i < (SLOTS + 2) / 3; i++)
      for (int p = 0; p < 3; p++)
        if (3 * i + p < SLOTS && code_seen(base + i, p) == CODE_MISS) misses++;
    expect_equal(misses, SLOTS, {where, ": slots that miss"});
  endtask

  task automatic test_reset_core();
    int replay_lookups = 0;
    int replay_seen_count = 0;
    int base;
    gen_on = 0;
    ring_background_percent = 20;

    // every slot misses after the power-up clear
    sweep_all_slots("after power-up");

    // fill every slot, then reset in the middle of lookups
    for (int s = 0; s < SLOTS; s++) begin
      core_inputs_t in = '0;
      in.walker_valid = 1;
      in.walker_slot = s;
      in.walker_vector = $urandom | 32'h0000_0001;
      if (s >= 8) begin
        in.lookup_valid[0] = 1;
        in.lookup_slot[0] = s - 8;
        in.lookup_subpage[0] = $urandom;
        in.lookup_sb[0] = PROBE_SB;
      end
      cycle_with(in);
    end
    for (int i = 0; i < 420; i++) begin
      core_inputs_t in = '0;
      if (i == 40) core_reset_pulse(0.3 + ($urandom % 1000) / 1000.0, core_reset_min_ns);
      for (int p = 0; p < 3; p++) begin
        in.lookup_valid[p] = 1;
        in.lookup_slot[p] = {8'($urandom), 4'(p * 5 + i)};
        in.lookup_subpage[p] = $urandom;
        in.lookup_sb[p] = PROBE_SB + p;
      end
      if (i < 40) begin
        in.walker_valid = 1;
        in.walker_op = 1;
        in.walker_slot = $urandom;
        in.walker_vector = $urandom;
      end
      cycle_with(in);
    end
    wait_cycles(6);
    for (int c = core_release_edge + 2; c <= core_release_edge + 255; c++) begin
      replay_lookups += 3;
      for (int p = 0; p < 3; p++) if (code_seen(c, p) == CODE_REPLAY) replay_seen_count++;
    end
    expect_equal(replay_seen_count, replay_lookups, "lookups during the clear replay");
    require(first_cycle_results == 3, "lookups in the first accepted cycle after the core reset");
    wait_core_running();
    sweep_all_slots("after a core reset");

    // stepped resets against the ring clock and the CONFIG handshake
    traffic_mix();
    for (int i = 0; i < 14; i++) begin
      bit [31:0] data;
      bit [1:0] value = 2'(i + 1);
      int results_before = first_cycle_results;
      step_ring_phase(0.37 + 0.11 * i);
      wait_cycles(120 + $urandom % 60);
      if (i % 2 == 0) begin
        quiet_walker = 1;
        quiet_errors = 1;
        wait_settled();
        wait_cycles(12);
        ring_write(REG_CONFIG, {30'd0, value}, data);
        core_reset_pulse(i * 9.3 + 0.37 * i + 0.1, core_reset_min_ns);
      end else begin
        wait_settled();
        @(ring_tick);
        #(1.0 + i * 0.71);
        quiet_errors = 1;
        core_reset_pulse(10.0, core_reset_min_ns);
      end
      force_lookups_cycle = core_release_edge + 2;
      wait_core_running();
      require(first_cycle_results == results_before + 3, $sformatf("lookups in the first accepted cycle, reset %0d", i));
      check_copy_after_reset($sformatf("core reset %0d", i), i);
      wait_cycles(100);
      check_registers($sformatf("core reset %0d", i));
    end
    quiesce();
    require(core_resets_done == 15, "core resets applied");
    count_clear_resets();
    finish_run(100000);
  endtask

  // COUNT_CLEAR ACROSS CORE RESETS
  // CONFIG holds COUNT_CLEAR, alone and with INJECT_ARM, and is written again with the same value
  // every two or three ring cycles, so that the configuration handshake is busy when each minimum
  // core reset falls. The ring raises its configuration request before such a reset ends, so the
  // core takes the copy at its first edge out of reset (E0), and the commits of free entries
  // presented from the first accepted cycle on are held at 0. COUNT_CLEAR is then written to 0 at
  // the first ring edge 5 ns or more after E0, and the errors are stopped before that edge. A
  // copy taken a handshake round after E0 would count them and would then carry the new value,
  // so the counts would stay and the ERRORS reads would show them. With COUNT_CLEAR left at 1
  // they would be cleared before the core reloads its snapshot, and would never be read. Every
  // ERRORS and STATUS read is checked by the snapshot rules.
  localparam int HELD_RESETS = 12;             // for each CONFIG value
  localparam real HELD_WATCH_NS = 50 * RING_PERIOD_NS;

  task automatic count_clear_resets();
    bit [1:0] values [2] = '{2'b10, 2'b11};
    int resets_before = core_resets_done;
    int writes_before = config_stream_writes;
    int total_reads = 0;
    int total_held = 0;
    bit saved_gen = gen_on;
    int saved_background = ring_background_percent;
    int saved_commit_percent = error_commit_percent;
    int saved_lookup_percent = error_lookup_percent;
    require(free_sb_count() == GEN_SB_LIMIT && dut_outstanding == 0, "store buffer and walker idle before the COUNT_CLEAR resets");
    gen_on = 0;
    ring_background_percent = 0;
    error_commit_percent = 100;
    error_lookup_percent = 0;
    snapshot_stream = 1;
    snapshot_logging = 1;
    foreach (values[v]) begin
      for (int i = 0; i < HELD_RESETS; i++) begin
        string what = $sformatf("CONFIG %02b, core reset %0d", values[v], i);
        int commits_before = first_cycle_commits;
        int resends_before = model.first_edge_resends;
        int switches_before = config_switches;
        int held_before;
        int switch_edge;
        int reads = 0;
        int late_reads = 0;
        real first_edge_ns;
        real switch_ns;

        // COUNT_CLEAR in the ring and in the core copy
        error_source = 0;
        error_stop_ns = 1.0e18;
        write_config(values[v]);
        error_source = 1;
        config_stream_value = values[v];
        config_stream_every = 2 + i % 2;
        config_stream = 1;
        step_ring_phase(0.29 + 0.11 * i);
        // The ring register stays still for RESEND_DELAY_NS before the fall.
        wait_cycles(200 + $urandom % 60);

        // minimum core reset at a stepped phase
        @(ring_tick);
        snapshot_log.delete();
        core_reset_pulse(1.2 + 4.9 * i, core_reset_min_ns);
        first_edge_ns = core_edge_ns(core_release_edge + 2);
        // The model steps a ring edge at the falling edge before it, and this one must come after E0.
        switch_edge = first_ring_edge_after(first_edge_ns + RING_PERIOD_NS / 2.0);
        switch_ns = ring_edge_ns(switch_edge);
        config_switch_cycle = switch_edge - 1;
        config_switch_value = values[v] & 2'b01;
        error_stop_ns = switch_ns;
        while ($realtime < first_edge_ns) @(core_tick);
        held_before = model.held_errors;

        // reads after the release of COUNT_CLEAR
        while ($realtime < first_edge_ns + HELD_WATCH_NS) @(ring_tick);
        require(model.first_edge_resends == resends_before + 1, {what, ": copy taken at the first edge out of reset"});
        require(first_cycle_commits == commits_before + 1, {what, ": commits in the first accepted cycle"});
        require(config_switches == switches_before + 1 && model.ring_config == config_switch_value && !model.window_active,
                {what, ": COUNT_CLEAR written to 0 after the first edge out of reset"});
        require(model.held_errors - held_before >= 9, {what, ": protocol errors held at 0 after the reset"});
        total_held += model.held_errors - held_before;
        foreach (snapshot_log[r])
          if (snapshot_log[r].which == 2'd1 && snapshot_log[r].response_ns > first_edge_ns) begin
            reads++;
            if (snapshot_log[r].response_ns > switch_ns + COPY_DELAY_NS + RING_PERIOD_NS + SNAPSHOT_AGE_NS) late_reads++;
            expect_equal(snapshot_log[r].data, 32'h0, $sformatf("%s: ERRORS read at %0.3f ns", what, snapshot_log[r].response_ns));
          end
        require(late_reads >= 6, {what, ": ERRORS reads after the copy without COUNT_CLEAR"});
        total_reads += reads;
      end
    end
    error_source = 0;
    error_stop_ns = 1.0e18;
    config_stream = 0;
    snapshot_stream = 0;
    snapshot_logging = 0;
    snapshot_log.delete();
    $display("COUNT_CLEAR resets: %0d resets, %0d CONFIG rewrites, %0d ERRORS reads after the first edge out of reset, %0d errors held",
             core_resets_done - resets_before, config_stream_writes - writes_before, total_reads, total_held);
    require(core_resets_done - resets_before == 2 * HELD_RESETS, "COUNT_CLEAR resets applied");
    require(total_reads >= 2 * HELD_RESETS * 12, "ERRORS reads after the COUNT_CLEAR resets");
    write_config(2'b00);
    check_registers("after the COUNT_CLEAR resets");
    gen_on = saved_gen;
    ring_background_percent = saved_background;
    error_commit_percent = saved_commit_percent;
    error_lookup_percent = saved_lookup_percent;
  endtask

  task automatic test_reset_ring();
    traffic_mix();
    for (int i = 0; i < 14; i++) begin
      bit [31:0] data;
      bit [1:0] value = 2'(3 - i % 4);
      int flits_before = first_cycle_flits;
      step_ring_phase(0.29 + 0.13 * i);
      wait_cycles(100 + $urandom % 80);
      quiet_walker = 1;
      quiet_errors = 1;
      wait_settled();
      wait_cycles(12);
      if (i % 2 == 0) begin
        // The reset falls at a stepped point of the CONFIG transfer. COUNT_CLEAR keeps the value
        // of the core copy, since a transfer cut by the reset may or may not have landed.
        value[1] = model.core_copy[1];
        ring_write(REG_CONFIG, {30'd0, value}, data);
        ring_reset_pulse(0.2 + i * 9.1, ring_reset_min_ns);
      end else begin
        write_config(value);
        quiet_walker = model.core_copy[0];
        quiet_errors = model.core_copy[1];
        wait_cycles(20);
        @(ring_tick);
        ring_reset_pulse(1.0 + i * 0.83, ring_reset_min_ns);
      end
      wait_ring_reset_seen();
      ring_read(REG_CONFIG, data);
      expect_equal(data, 32'h0, $sformatf("CONFIG in the first accepted ring cycle, reset %0d", i));
      require(first_cycle_flits == flits_before + 1, $sformatf("flit in the first accepted ring cycle, reset %0d", i));
      wait_settled();
      wait_cycles(4);
      quiet_walker = 0;
      quiet_errors = 0;
      check_registers($sformatf("ring reset %0d", i));
      check_copy_after_reset($sformatf("ring reset %0d", i), i);
      wait_cycles(150);
      check_registers($sformatf("ring reset %0d, counting", i));
    end
    quiesce();
    require(ring_resets_done == 14, "ring resets applied");
    finish_run(60000);
  endtask

  // Pulses the core reset, the ring reset and then both in test mode, where the outputs clear
  // at the first edge after a fall and the domains restart without the synchronizer delay.
  // CONFIG is set to 01 first, so that the counters count and the next fill is made with bad
  // parity, and error events run up to each pulse. In test mode the core clears at the first edge
  // after the fall of rst_n, so the model follows every count up to the reset, and each ERRORS and
  // STATUS read after it is checked against the values that the core held since the reset.
  task automatic test_mode_resets();
    for (int i = 0; i < 3; i++) begin
      bit [31:0] data;
      traffic_mix();
      write_config(2'b01);
      step_ring_phase(0.53 + 0.19 * i);
      wait_cycles(150 + $urandom % 100);
      wait_settled();
      test_mode = 1;
      model.test_mode = 1;
      quiet_walker = 1;
      if (i != 1) core_reset_pulse(1.3 + i * 0.61, core_reset_min_ns);
      if (i != 0) ring_reset_pulse(20.0 + i * 2.9, ring_reset_min_ns);
      if (i != 0) begin
        wait_ring_reset_seen();
        ring_read(REG_CONFIG, data);
        expect_equal(data, 32'h0, $sformatf("CONFIG after a ring reset in test mode, reset %0d", i));
      end
      wait_core_running();
      check_copy_after_reset($sformatf("test mode reset %0d", i), 40 + i);
      check_registers($sformatf("test mode reset %0d", i));
      wait_cycles(60);
      test_mode = 0;
      model.test_mode = 0;
    end
  endtask

  // Pulses both resets at stepped offsets, with the test-mode resets halfway through, and then
  // runs the snapshot phases below once the store buffer has drained.
  task automatic test_reset_both();
    traffic_mix();
    for (int i = 0; i < 12; i++) begin
      bit [31:0] data;
      int flits_before;
      int results_before;
      real offset = (i % 4) * 1.7;
      if (i == 6) test_mode_resets();
      flits_before = first_cycle_flits;
      results_before = first_cycle_results;
      step_ring_phase(0.41 + 0.07 * i);
      wait_cycles(150 + $urandom % 100);
      if (i % 3 == 0) write_config(2'(i / 3 + 1));
      wait_settled();
      quiet_errors = 1;
      quiet_walker = 1;
      wait_cycles(12);
      @(ring_tick);
      #(0.5 + i * 0.77);
      ring_reset_pulse(10.0 + offset, ring_reset_min_ns);
      core_reset_pulse(10.0, core_reset_min_ns);
      force_lookups_cycle = core_release_edge + 2;
      wait_ring_reset_seen();
      ring_read(REG_CONFIG, data);
      expect_equal(data, 32'h0, $sformatf("CONFIG after both resets, reset %0d", i));
      require(first_cycle_flits == flits_before + 1, $sformatf("flit in the first accepted ring cycle, both resets %0d", i));
      wait_core_running();
      require(first_cycle_results == results_before + 3, $sformatf("lookups in the first accepted cycle, both resets %0d", i));
      quiet_errors = 0;
      quiet_walker = 0;
      check_copy_after_reset($sformatf("both resets %0d", i), i);
      check_registers($sformatf("both resets %0d", i));
    end
    quiesce();
    snapshot_phases();
    quiesce();
    finish_run(90000);
  endtask

  // SNAPSHOT AGE AROUND RESETS
  // Error events count up to each reset, and ERRORS and STATUS are read in every ring cycle around
  // and after it. The ring loop checks each read with the model's snapshot_ok: values held in the
  // 12 ring periods before the response, held since the core reset once the ring must have seen
  // it, and 0 or such values up to 8 ring periods after the first edge out of a ring reset. The
  // phases count the reads that reach each case. They run at the end of test=reset_both, and
  // alone as test=reset_snapshot.

  // Fills error_slot with bad parity once the core runs and its copy of CONFIG has settled. With
  // INJECT_ARM at 1 in the ring, a core reset arms injection again through the resent copy.
  task automatic make_error_word();
    wait_core_running();
    wait_settled();
    if (model.lookup_code(error_slot, 0) == CODE_PARITY) return;
    if (!model.armed) begin
      write_config(2'b00);
      write_config(2'b01);
    end
    directed_fill(error_slot, 32'hffff_ffff);
    require(model.lookup_code(error_slot, 0) == CODE_PARITY, "error slot holds a word with bad parity");
  endtask

  // Pulses rst_n with error events running up to the fall, and returns the number of reads whose
  // response came after the ring had to zero its snapshot and up to hold_ns after the rise.
  task automatic core_reset_with_reads(string what, real length_ns, real hold_ns, output int zeroed_reads, output int after_reads);
    zeroed_reads = 0;
    after_reads = 0;
    snapshot_log.delete();
    core_reset_pulse(12.0, length_ns);
    error_stop_ns = core_fall_ns;
    require(model.parity_count > 0 && model.protocol_count > 0, {what, ": both counters non-zero before the fall"});
    wait_core_running();
    error_stop_ns = 1.0e18;
    while ($realtime < core_rise_ns + hold_ns + RING_PERIOD_NS) @(ring_tick);
    foreach (snapshot_log[r]) begin
      if (snapshot_log[r].response_ns > model.core_zero_ns + SNAPSHOT_ZERO_NS && snapshot_log[r].response_ns <= core_rise_ns)
        zeroed_reads++;
      if (snapshot_log[r].response_ns > core_rise_ns && snapshot_log[r].response_ns <= core_rise_ns + hold_ns) after_reads++;
    end
    $display("%s: %0d reads, %0d with the snapshot zeroed in reset, %0d in the %0.0f ns after the rise", what, snapshot_log.size(),
             zeroed_reads, after_reads, hold_ns);
  endtask

  // The generator is held off and restored at the end, so its stores must be free on entry.
  // The ring resets leave CONFIG at 00, and it is written back to 00 all the same.
  task automatic snapshot_phases();
    int reads_before = ring_snapshot_reads;
    int total_before;
    int zeroed_reads;
    int after_reads;
    bit saved_gen = gen_on;
    int saved_background = ring_background_percent;
    require(free_sb_count() == GEN_SB_LIMIT && dut_outstanding == 0, "store buffer and walker idle before the snapshot phases");
    gen_on = 0;
    ring_background_percent = 0;
    snapshot_logging = 1;
    snapshot_stream = 1;
    write_config(2'b01);
    make_error_word();
    error_source = 1;

    // minimum core resets at stepped phases against ring_clk
    total_before = ring_snapshot_reads;
    for (int i = 0; i < 12; i++) begin
      step_ring_phase(0.23 + 0.17 * i);
      make_error_word();
      wait_cycles(120 + $urandom % 80);
      @(ring_tick);
      #(0.4 + 0.83 * i);
      core_reset_with_reads($sformatf("minimum core reset %0d", i), core_reset_min_ns, SNAPSHOT_AGE_NS, zeroed_reads, after_reads);
      require(zeroed_reads + after_reads >= 12, $sformatf("reads after the zeroing of minimum core reset %0d", i));
    end
    require(ring_snapshot_reads - total_before >= 12 * 40, "snapshot reads around the minimum core resets");

    // long core resets
    total_before = ring_snapshot_reads;
    for (int i = 0; i < 2; i++) begin
      real length_ns = i == 0 ? 2000.0 : 5000.0;
      step_ring_phase(0.61 + 0.37 * i);
      make_error_word();
      wait_cycles(150);
      @(ring_tick);
      #(2.1 + 4.4 * i);
      core_reset_with_reads($sformatf("long core reset %0d", i), length_ns, 50 * RING_PERIOD_NS, zeroed_reads, after_reads);
      require(zeroed_reads >= int'(length_ns / RING_PERIOD_NS) - 6, $sformatf("reads during long core reset %0d", i));
      require(after_reads >= 45, $sformatf("reads after long core reset %0d", i));
    end
    require(ring_snapshot_reads - total_before >= 800, "snapshot reads around the long core resets");

    // long ring resets while the core counts
    total_before = ring_snapshot_reads;
    make_error_word();
    for (int i = 0; i < 2; i++) begin
      int parity_at_fall;
      int protocol_at_fall;
      int first_edge = -1;
      int window_reads = 0;
      int late_reads = 0;
      int late_counts = 0;
      step_ring_phase(0.47 + 0.29 * i);
      wait_cycles(150);
      @(ring_tick);
      #(1.3 + 3.7 * i);
      snapshot_log.delete();
      ring_reset_pulse(5.0, i == 0 ? 1000.0 : 3000.0);
      wait_ring_reset_seen();
      parity_at_fall = model.parity_count;
      protocol_at_fall = model.protocol_count;
      while (model.ring_in_reset) @(ring_tick);
      require(model.parity_count > parity_at_fall && model.protocol_count > protocol_at_fall,
              $sformatf("errors counted during long ring reset %0d", i));
      while (ring_cycle < model.ring_zero_last_edge + 24) @(ring_tick);
      foreach (snapshot_log[r])
        if (snapshot_log[r].edge_index > model.ring_release_edge) begin
          if (first_edge < 0) first_edge = snapshot_log[r].edge_index;
          if (snapshot_log[r].edge_index <= model.ring_zero_last_edge) begin
            window_reads++;
          end else begin
            late_reads++;
            if (snapshot_log[r].which == 2'd1 && snapshot_log[r].data[15:0] != 0 && snapshot_log[r].data[31:16] != 0 &&
                snapshot_log[r].ok)
              late_counts++;
          end
        end
      $display("long ring reset %0d: first read response at ring edge %0d, release edge %0d, %0d reads up to edge %0d, %0d after, %0d with both counts",
               i, first_edge, model.ring_release_edge, window_reads, model.ring_zero_last_edge, late_reads, late_counts);
      require(first_edge == model.ring_release_edge + 4, $sformatf("first read after long ring reset %0d taken at the fourth edge", i));
      require(window_reads >= 5, $sformatf("reads before the first snapshot is due, long ring reset %0d", i));
      require(late_counts >= 1, $sformatf("non-zero counts read after the first snapshot is due, long ring reset %0d", i));
    end
    require(ring_snapshot_reads - total_before >= 60, "snapshot reads after the long ring resets");

    error_source = 0;
    snapshot_stream = 0;
    snapshot_logging = 0;
    snapshot_log.delete();
    wait_cycles(20);
    $display("run %s: %0d ERRORS and STATUS reads checked", test_name, ring_snapshot_reads - reads_before);
    require(ring_snapshot_reads - reads_before >= 1500, "snapshot reads checked");
    write_config(2'b00);
    gen_on = saved_gen;
    ring_background_percent = saved_background;
  endtask

  task automatic test_reset_snapshot();
    snapshot_phases();
    finish_run(30000);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    ring_background_percent = 20;
    for (int phase = 0; phase < 10; phase++) begin
      int choice = $urandom % 10;
      gen_on = 1;
      lookup_mode = $urandom % 3 == 0 ? MODE_FEW_BANKS : $urandom % 2 ? MODE_RANDOM : MODE_DISTINCT;
      if (lookup_mode == MODE_FEW_BANKS) begin
        few_banks[0] = $urandom % BANKS;
        few_banks[1] = (few_banks[0] + 1 + $urandom % 7) % BANKS;
        few_banks[2] = (few_banks[1] + 1 + $urandom % 7) % BANKS;
        few_rows[0] = $urandom % 240;
        few_rows[1] = $urandom % 240;
      end
      lookup_percent = $urandom % 101;
      permit_percent = $urandom % 101;
      miss_percent = $urandom % 30;
      walker_percent = $urandom % 101;
      invalidate_percent = $urandom % 70;
      full_mask_percent = $urandom % 101;
      commit_delay_max = $urandom % 8;
      drain_delay_min = $urandom % 4;
      drain_delay_max = drain_delay_min + $urandom % 40;
      flush_percent = $urandom % 60;
      error_percent = $urandom % 4 == 0 ? $urandom % 10 : 0;
      target_committed = $urandom % 4 == 0;
      drains_enabled = $urandom % 6 != 0;
      ring_background_percent = $urandom % 60;
      step_ring_phase(($urandom % 1000) / 1000.0 + 0.1);
      wait_cycles(300 + $urandom % 300);
      drains_enabled = 1;
      if (choice < 3) begin
        write_config(2'($urandom));
      end else if (choice == 3) begin
        quiet_errors = 1;
        quiet_walker = 1;
        core_reset_pulse(2.0 + ($urandom % 10000) / 1000.0, core_reset_min_ns + ($urandom % 3) * 7.0);
        wait_core_running();
        wait_settled();
        quiet_errors = 0;
        quiet_walker = 0;
      end else if (choice == 4) begin
        quiet_errors = 1;
        quiet_walker = 1;
        wait_settled();
        wait_cycles(12);
        ring_reset_pulse(2.0 + ($urandom % 10000) / 1000.0, ring_reset_min_ns + ($urandom % 3) * 10.0);
        wait_ring_cycles(8);
        wait_settled();
        quiet_errors = 0;
        quiet_walker = 0;
      end else if (choice == 5) begin
        check_registers($sformatf("random phase %0d", phase));
      end
    end
    quiesce();
    check_registers("random end");
    finish_run(30000);
  endtask

  initial begin : main
    static string revision = "a";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (45.0 * clk_period_ns > core_reset_min_ns) core_reset_min_ns = 45.0 * clk_period_ns;
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("error_print_limit=%d", error_print_limit));
    revision_b = revision == "b";
    void'($urandom(seed));
    ring_phase_ns = 1.0 + ($urandom % 8000) / 1000.0;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    ring_node_id = $urandom;
    model = new(clk_period_ns, revision_b);
    reset_stimulus_state();
    $display("run %s: seed %0d, clk %0.3f ns, ring phase %0.3f ns, node %0d, revision %s", test_name, seed, clk_period_ns,
             ring_phase_ns, ring_node_id, revision_b ? "B" : "base");
    power_up();
    case (test_name)
      "workload": test_workload();
      "conflict": test_conflict();
      "bypass": test_bypass();
      "invalidate": test_invalidate();
      "drain_hold": test_drain_hold();
      "parity": test_parity();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_snapshot": test_reset_snapshot();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
