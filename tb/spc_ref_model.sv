// Cycle model of the SPC ports and ring registers, used by the testbench as its scoreboard.
`timescale 1ns/1ps
package spc_ref_model_pkg;

  localparam int ENTRIES = 128;
  localparam int SLOTS = 4096;
  localparam int BANKS = 16;
  localparam int QUEUE_DEPTH = 8;
  localparam int OWED_LIMIT = 32;
  localparam int CLEAR_ROWS = 256;
  localparam int COUNTER_MAX = 65535;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real COPY_DELAY_NS = 12 * RING_PERIOD_NS;     // CONFIG write response to core copy
  localparam real RESEND_DELAY_NS = 20 * RING_PERIOD_NS;   // reset release to restored copy, release edges and margin included
  localparam real HANDSHAKE_IDLE_NS = 15 * RING_PERIOD_NS; // last CONFIG write to an idle configuration handshake
  localparam real PULSE_GAP_NS = 2 * RING_PERIOD_NS;       // shortest gap that keeps a write from idle apart from the next
  localparam real SNAPSHOT_AGE_NS = 12 * RING_PERIOD_NS;
  localparam real SNAPSHOT_ZERO_NS = 3 * RING_PERIOD_NS;   // synchronized core reset to the zeroed snapshot
  localparam int FIRST_SNAPSHOT_EDGES = 8;                 // first ring edge out of reset to the first snapshot

  localparam bit [2:0] CODE_PERMIT = 3'd0;
  localparam bit [2:0] CODE_FAULT = 3'd1;
  localparam bit [2:0] CODE_MISS = 3'd2;
  localparam bit [2:0] CODE_REPLAY = 3'd3;
  localparam bit [2:0] CODE_PARITY = 3'd4;

  localparam bit [1:0] ENTRY_FREE = 2'd0;
  localparam bit [1:0] ENTRY_UNCOMMITTED = 2'd1;
  localparam bit [1:0] ENTRY_COMMITTED = 2'd2;

  localparam bit [6:0] REG_CONFIG = 7'h00;
  localparam bit [6:0] REG_ERRORS = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;

  typedef struct packed {
    bit [2:0] lookup_valid;
    bit [2:0][11:0] lookup_slot;
    bit [2:0][4:0] lookup_subpage;
    bit [2:0][6:0] lookup_sb;
    bit [2:0] commit_valid;
    bit [2:0][6:0] commit_sb;
    bit drain_valid;
    bit [6:0] drain_sb;
    bit walker_valid;
    bit walker_op;
    bit [11:0] walker_slot;
    bit [31:0] walker_vector;
  } core_inputs_t;

  typedef struct packed {
    bit known;                          // outputs are defined in this cycle
    bit [2:0] result_valid;
    bit [2:0][2:0] result_code;
    bit [2:0][6:0] result_sb;
    bit [ENTRIES-1:0] replay_mask;
    bit ready;
    bit [5:0] ack_count;
  } core_outputs_t;

  typedef struct packed {
    bit known;
    bit valid;
    bit [47:0] flit;
    bit [1:0] snapshot;                 // 1 for ERRORS and 2 for STATUS, checked against the core history
  } ring_outputs_t;

  typedef struct packed {
    int id;
    bit op;
    bit [11:0] slot;
    bit [31:0] vector;
  } walker_entry_t;

  typedef struct packed {
    int edge_index;
    walker_entry_t entry;
  } match_t;

  typedef struct packed {
    int edge_index;
    bit [2:0] valid;
    bit [2:0][2:0] code;
    bit [2:0][6:0] sb;
    bit [2:0][11:0] slot;
    bit [2:0][4:0] subpage;
  } lookup_batch_t;

  function automatic bit [33:0] fill_word(bit [31:0] vector);
    return {^{1'b1, vector}, 1'b1, vector};
  endfunction

  // VALUE HISTORY
  // Each entry is a value the core may have held from from_ns to until_ns. A change whose time is
  // only known to lie in a window keeps the old value alive to the end of the window.
  class value_history;
    real from_ns[$];
    real until_ns[$];
    int unsigned value[$];

    function new(int unsigned initial_value);
      from_ns.push_back(-1.0e9);
      until_ns.push_back(1.0e18);
      value.push_back(initial_value);
    endfunction

    function int unsigned current();
      return value[value.size() - 1];
    endfunction

    function void change(real start_ns, real end_ns, int unsigned new_value);
      if (new_value == value[value.size() - 1]) return;
      until_ns[until_ns.size() - 1] = end_ns;
      from_ns.push_back(start_ns);
      until_ns.push_back(1.0e18);
      value.push_back(new_value);
      while (value.size() > 2 && until_ns[0] < start_ns - 2000.0) begin
        void'(from_ns.pop_front());
        void'(until_ns.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function bit held(real start_ns, real end_ns, int unsigned probe);
      foreach (value[i])
        if (value[i] == probe && from_ns[i] <= end_ns && until_ns[i] >= start_ns) return 1;
      return 0;
    endfunction

    function string describe(real start_ns, real end_ns);
      string text = "";
      foreach (value[i])
        if (from_ns[i] <= end_ns && until_ns[i] >= start_ns) text = {text, $sformatf(" %0h", value[i])};
      return text;
    endfunction
  endclass

  class spc_ref_model;
    bit revision_b;
    real clk_period_ns;
    int stimulus_errors;
    string last_stimulus_error;

    // SLOT STORE AND WRITE QUEUE
    bit [33:0] store [SLOTS];
    walker_entry_t queue[$];
    bit write_scheduled;                // head granted for the next edge
    int accept_edge [int];              // edge of each queued request's acceptance, by id
    bit armed;

    // REQUEST ACCOUNTING
    int next_request_id;
    int oldest_unreported;
    int owed;
    bit request_complete [int];
    walker_entry_t requests [int];
    int ack_pending;
    int reported_ids[$];                // acknowledged at the next edge
    int outstanding_invalidates [SLOTS];
    bit slot_released [SLOTS];

    // SHADOW AND DRAIN SETS
    bit [1:0] entry_state [ENTRIES];
    bit [11:0] entry_slot [ENTRIES];
    bit [4:0] entry_subpage [ENTRIES];
    bit [1:0] entry_pending [ENTRIES];
    bit [1:0] entry_member [ENTRIES];
    int open_set;
    int set_ids0[$];                    // invalidations held by drain set 0
    int set_ids1[$];
    int set_last_match [2];
    bit set_pending_live [2];
    int set_last_member [2];
    match_t pending_matches[$];
    bit [ENTRIES-1:0] replay_next;

    // LOOKUP PIPELINE
    lookup_batch_t batches[$];
    int pointer [BANKS];
    core_inputs_t captured;             // inputs captured at the previous edge
    bit captured_accepted;
    bit last_capture_accepted;
    bit prev_ready;

    // COUNTERS AND CONFIGURATION
    int parity_count;
    int protocol_count;
    bit [1:0] ring_config;
    bit [1:0] core_copy;
    bit config_valid;
    bit window_active;
    real config_change_ns;              // last CONFIG write that changed the ring register
    real handshake_idle_ns;             // the configuration handshake is idle from here, with no new write or reset
    bit write_from_idle;                // the write that opened the window met an idle handshake
    bit pulse_active;                   // the window holds two writes, and the core takes both in turn
    bit [1:0] pulse_value;              // the first of them
    int resend_edge;                    // edge at which the core takes the resent copy, or -1
    real core_reset_min_ns;
    real window_start_ns;
    real window_end_ns;
    value_history parity_history;
    value_history protocol_history;
    value_history valid_history;
    value_history armed_history;

    // RESETS
    bit test_mode;                      // reset synchronizers bypassed
    real core_fall_ns;
    real core_rise_ns;
    bit core_in_reset;
    bit core_known;
    int core_fall_edge;
    real core_zero_ns;                  // edge at which the synchronized core reset last cleared the core
    int core_release_edge;              // first edge with rst_n high after a reset
    int core_out_edge;
    int core_accept_edge;
    int core_clear_last;
    real ring_fall_ns;
    real ring_rise_ns;
    bit ring_in_reset;
    bit ring_known;
    int ring_fall_edge;
    int ring_release_edge;
    int ring_accept_edge;
    int ring_zero_last_edge;            // last response edge that may read the snapshot's reset value

    // OUTPUTS
    core_outputs_t core_out;
    ring_outputs_t ring_out;
    ring_outputs_t ring_next;
    int edge_now;

    // EVENT COUNTS
    int matches_done;
    int releases_done;
    int parity_words_written;
    int window_resolutions;
    int first_edge_resends;
    int held_errors;                    // error events applied while COUNT_CLEAR held the counters
    int pulses_done;

    function new(real period_ns, bit use_revision_b);
      clk_period_ns = period_ns;
      revision_b = use_revision_b;
      stimulus_errors = 0;
      next_request_id = 0;
      ring_config = 2'b00;
      window_active = 0;
      window_start_ns = 0.0;
      window_end_ns = 0.0;
      test_mode = 0;
      core_in_reset = 0;
      ring_in_reset = 0;
      core_fall_edge = -10;
      core_zero_ns = -1.0e9;
      ring_zero_last_edge = -10;
      ring_fall_edge = -10;
      core_release_edge = 0;
      ring_release_edge = 0;
      edge_now = 0;
      last_capture_accepted = 0;
      matches_done = 0;
      releases_done = 0;
      parity_words_written = 0;
      window_resolutions = 0;
      first_edge_resends = 0;
      held_errors = 0;
      config_change_ns = 0.0;
      handshake_idle_ns = 1.0e18;
      write_from_idle = 0;
      pulse_active = 0;
      pulse_value = 2'b00;
      pulses_done = 0;
      resend_edge = -1;
      core_reset_min_ns = 45.0 * period_ns > 50.0 ? 45.0 * period_ns : 50.0;
      parity_history = new(0);
      protocol_history = new(0);
      valid_history = new(0);
      armed_history = new(0);
      core_fall_ns = -1.0;
      core_rise_ns = -1.0;
      ring_fall_ns = -1.0;
      ring_rise_ns = -1.0;
      core_known = 0;
      ring_known = 0;
      core_out_edge = 1 << 30;
      core_accept_edge = 1 << 30;
      core_clear_last = 1 << 30;
      ring_accept_edge = 1 << 30;
      core_out = '0;
      ring_out = '0;
      ring_next = '0;
      clear_core();
    endfunction

    function void stimulus_error(string text);
      stimulus_errors++;
      last_stimulus_error = text;
      $display("BENCH FAIL stimulus at %0.3f ns: %s", $realtime, text);
    endfunction

    // RESET SCHEDULE
    function void schedule_core_reset(real fall_ns, real rise_ns);
      core_fall_ns = fall_ns;
      core_rise_ns = rise_ns;
    endfunction

    function void schedule_ring_reset(real fall_ns, real rise_ns);
      ring_fall_ns = fall_ns;
      ring_rise_ns = rise_ns;
    endfunction

    // Edges between a reset input's fall and the clear of the outputs, and between its rise
    // and the first edge out of reset.
    function int synchronizer_edges();
      return test_mode ? 0 : 2;
    endfunction

    function bit core_low_at(real edge_ns);
      return edge_ns > core_fall_ns && edge_ns < core_rise_ns;
    endfunction

    function bit ring_low_at(real edge_ns);
      return edge_ns > ring_fall_ns && edge_ns < ring_rise_ns;
    endfunction

    function void clear_core();
      queue.delete();
      write_scheduled = 0;
      accept_edge.delete();
      foreach (store[s]) store[s] = '0;
      request_complete.delete();
      requests.delete();
      oldest_unreported = next_request_id;
      owed = 0;
      ack_pending = 0;
      reported_ids.delete();
      foreach (outstanding_invalidates[s]) outstanding_invalidates[s] = 0;
      foreach (slot_released[s]) slot_released[s] = 1;
      foreach (entry_state[x]) begin
        entry_state[x] = ENTRY_FREE;
        entry_slot[x] = '0;
        entry_subpage[x] = '0;
        entry_pending[x] = '0;
        entry_member[x] = '0;
      end
      open_set = 0;
      set_ids0.delete();
      set_ids1.delete();
      for (int s = 0; s < 2; s++) begin
        set_last_match[s] = -1000;
        set_pending_live[s] = 0;
        set_last_member[s] = -1000;
      end
      pending_matches.delete();
      replay_next = '0;
      batches.delete();
      foreach (pointer[b]) pointer[b] = 0;
      captured = '0;
      captured_accepted = 0;
      prev_ready = 0;
      parity_count = 0;
      protocol_count = 0;
      core_copy = 2'b00;
      armed = 0;
      config_valid = 0;
    endfunction

    // The core holds the values read through the snapshot until the edge at which the
    // synchronized reset asserts, and their reset values from that edge on. The model does not
    // follow error events that the core counts at the edges between the fall of rst_n and that
    // edge, so the stimulus keeps its error events out of them.
    function void zero_histories(real edge_ns);
      core_zero_ns = edge_ns;
      parity_history.change(edge_ns, edge_ns, 0);
      protocol_history.change(edge_ns, edge_ns, 0);
      valid_history.change(edge_ns, edge_ns, 0);
      armed_history.change(edge_ns, edge_ns, 0);
    endfunction

    // CONFIGURATION COPY
    // The core copy follows the ring register at a time known only to lie in a window. The
    // predicted values enter the histories at once, and the model state changes at the end.
    // During a pulse the core takes pulse_value first and then the ring register.
    function void start_window(real start_ns, real end_ns);
      bit [1:0] copy = pulse_active ? pulse_value : core_copy;
      bit armed_after = armed;
      bit cleared = ring_config[1] && !copy[1];
      if (pulse_active) begin
        if (pulse_value[0] != core_copy[0]) armed_after = pulse_value[0];
        if (pulse_value[1] && !core_copy[1]) cleared = 1;
      end
      if (ring_config[0] != copy[0]) armed_after = ring_config[0];
      if (!window_active) begin
        window_active = 1;
        window_start_ns = start_ns;
        window_end_ns = end_ns;
      end else if (end_ns > window_end_ns) begin
        window_end_ns = end_ns;
      end
      armed_history.change(window_start_ns, window_end_ns, armed_after);
      parity_history.change(window_start_ns, window_end_ns, cleared ? 0 : parity_count);
      protocol_history.change(window_start_ns, window_end_ns, cleared ? 0 : protocol_count);
      valid_history.change(window_start_ns, window_end_ns, 1);
    endfunction

    function void take_copy(bit [1:0] value);
      if (value[0] != core_copy[0]) armed = value[0];
      if (value[1] && !core_copy[1]) begin
        parity_count = 0;
        protocol_count = 0;
      end
      core_copy = value;
    endfunction

    function void resolve_window(real now_ns);
      if (!window_active || now_ns <= window_end_ns || core_in_reset) return;
      if (pulse_active) take_copy(pulse_value);
      take_copy(ring_config);
      pulse_active = 0;
      config_valid = 1;
      window_active = 0;
      window_resolutions++;
    endfunction

    // A write whose window is still open is taken as the second write of a pulse when the first
    // met an idle handshake and came at least PULSE_GAP_NS earlier.
    function bit pulse_allowed(real edge_ns);
      return window_active && write_from_idle && !pulse_active && edge_ns >= config_change_ns + PULSE_GAP_NS - 0.001;
    endfunction

    function bit handshake_idle_at(real edge_ns);
      return edge_ns >= handshake_idle_ns;
    endfunction

    function void hold_handshake(real until_ns);
      if (handshake_idle_ns > 1.0e17 || until_ns > handshake_idle_ns) handshake_idle_ns = until_ns;
    endfunction

    // The model does not follow a reset that meets a pulse.
    function void reset_meets_pulse();
      if (!pulse_active) return;
      stimulus_error("reset while a CONFIG pulse settles");
      pulse_active = 0;
    endfunction

    // RESENT COPY AFTER A CORE RESET
    // In every state of the handshake the ring raises its configuration request before a core
    // reset of minimum length ends, so the core takes the configuration at its first edge out of
    // reset. The model takes it there when no CONFIG change and no ring reset came in the
    // RESEND_DELAY_NS before the fall, and keeps the window rule otherwise.
    function bit resend_at_first_edge();
      real ring_still_ns = config_change_ns > ring_rise_ns ? config_change_ns : ring_rise_ns;
      return !window_active && !ring_in_reset && core_rise_ns - core_fall_ns >= core_reset_min_ns - 0.001 &&
             core_fall_ns > ring_still_ns + RESEND_DELAY_NS;
    endfunction

    // The window stays open up to the first edge out of reset, where take_resend closes it.
    function void expect_resend(int edge_index);
      window_active = 1;
      window_start_ns = core_rise_ns;
      window_end_ns = 1.0e18;
      resend_edge = edge_index;
    endfunction

    function void take_resend(real edge_ns);
      resend_edge = -1;
      window_active = 0;
      if (ring_config[0]) armed = 1;
      core_copy = ring_config;
      config_valid = 1;
      armed_history.change(edge_ns, edge_ns, armed);
      valid_history.change(edge_ns, edge_ns, 1);
      first_edge_resends++;
    endfunction

    // A reset that meets the expected resend falls back to the window rule.
    function void drop_resend();
      if (resend_edge < 0) return;
      resend_edge = -1;
      window_active = 0;
      start_window(core_rise_ns, core_rise_ns + RESEND_DELAY_NS);
    endfunction

    function bit inject_settling();
      return window_active && (ring_config[0] != core_copy[0] || pulse_active && pulse_value[0] != core_copy[0]);
    endfunction

    function bit count_clear_settling();
      return window_active && (ring_config[1] != core_copy[1] || pulse_active && pulse_value[1] != core_copy[1]);
    endfunction

    // An error event counted before the window opens follows the old copy.
    function bit count_clear_settling_at(real edge_ns);
      return count_clear_settling() && edge_ns >= window_start_ns;
    endfunction

    // QUERIES FOR THE STIMULUS
    function bit [33:0] current_word(bit [11:0] slot, output bit from_queue);
      from_queue = 0;
      for (int i = queue.size() - 1; i >= 0; i--)
        if (queue[i].slot == slot) begin
          from_queue = 1;
          return queue[i].op ? 34'd0 : fill_word(queue[i].vector);
        end
      return store[slot];
    endfunction

    function bit word_may_be_bad(bit [11:0] slot);
      if (^store[slot]) return 1;
      if (armed)
        foreach (queue[i])
          if (queue[i].slot == slot) return 1;
      return 0;
    endfunction

    function bit core_running();
      return !core_in_reset && edge_now >= core_clear_last;
    endfunction

    function int queue_count();
      return queue.size();
    endfunction

    // Predicts the walker write at the edge after next from this cycle's inputs.
    function bit predict_write(core_inputs_t proposed, bit ready_now, output walker_entry_t entry);
      walker_entry_t pending[$];
      bit head_now;
      int clear_next2;
      pending = queue;
      if (proposed.walker_valid && ready_now)
        pending.push_back('{id: -1, op: proposed.walker_op, slot: proposed.walker_slot, vector: proposed.walker_vector});
      head_now = write_scheduled && queue.size() > 0;
      if (head_now) void'(pending.pop_front());
      clear_next2 = (edge_now + 2) <= core_clear_last;
      if (pending.size() == 0 || clear_next2 || core_in_reset) return 0;
      entry = pending[0];
      if (revision_b) begin
        bit named = 0;
        int accepted_at = entry.id < 0 ? edge_now + 1 : accept_edge[entry.id];
        for (int p = 0; p < 3; p++)
          if (proposed.lookup_valid[p] && proposed.lookup_slot[p][3:0] == entry.slot[3:0]) named = 1;
        if (named && pending.size() < 6 && edge_now + 2 < accepted_at + 5) return 0;
      end
      return 1;
    endfunction

    // CORE EDGE
    function void core_step(int edge_index, real edge_ns, core_inputs_t in);
      core_outputs_t out;
      lookup_batch_t batch;
      bit clear_edge;
      bit accepted;
      int open_before;
      int count_before [2];
      int closed;
      int parity_now;
      int protocol_now;
      bit [ENTRIES-1:0] replay_now;
      bit [ENTRIES-1:0] allocated_now;
      bit [ENTRIES-1:0] committed_now;

      edge_now = edge_index;
      out = '0;
      resolve_window(edge_ns);

      // reset input low at this edge
      if (core_low_at(edge_ns)) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          core_fall_edge = edge_index;
          reset_meets_pulse();
          hold_handshake(core_rise_ns + RESEND_DELAY_NS);
          clear_core();
          if (resend_edge >= 0) begin
            resend_edge = -1;
            window_active = 0;
          end
        end
        if (edge_index == core_fall_edge + synchronizer_edges()) zero_histories(edge_ns);
        // The core runs on until the synchronized reset arrives, so the outputs are left
        // unchecked until then.
        out.known = core_known && edge_index >= core_fall_edge + synchronizer_edges();
        core_known = 1;
        core_out = out;
        last_capture_accepted = 0;
        return;
      end

      // first edge after release
      if (core_in_reset) begin
        core_in_reset = 0;
        core_release_edge = edge_index;
        core_out_edge = edge_index + synchronizer_edges();
        core_accept_edge = core_out_edge + 1;
        core_clear_last = core_out_edge + CLEAR_ROWS - 1;
        if (resend_at_first_edge()) expect_resend(core_out_edge);
        else start_window(core_rise_ns, core_rise_ns + RESEND_DELAY_NS);
      end
      if (edge_index == resend_edge) take_resend(edge_ns);

      accepted = edge_index >= core_accept_edge;
      last_capture_accepted = accepted;
      if (!accepted && (|in.lookup_valid || |in.commit_valid || in.drain_valid))
        stimulus_error($sformatf("transfer presented for edge %0d inside the release window", edge_index));
      if (edge_index < core_out_edge) begin
        out.known = 1;
        core_out = out;
        captured_accepted = 0;
        return;
      end

      clear_edge = edge_index <= core_clear_last;
      open_before = open_set;
      count_before[0] = set_ids0.size();
      count_before[1] = set_ids1.size();
      parity_now = 0;
      protocol_now = 0;
      replay_now = '0;
      allocated_now = '0;
      committed_now = '0;

      // results loaded at this edge
      batch = '0;
      if (batches.size() > 0 && batches[0].edge_index == edge_index) begin
        batch = batches.pop_front();
      end
      for (int p = 0; p < 3; p++)
        if (batch.valid[p] && batch.code[p] == CODE_PERMIT && batch.sb[p] < ENTRIES) begin
          if (allocated_now[batch.sb[p]]) stimulus_error($sformatf("two allocations of entry %0d at edge %0d", batch.sb[p], edge_index));
          allocated_now[batch.sb[p]] = 1;
        end

      // walker write
      if (write_scheduled && !clear_edge) begin
        walker_entry_t head = queue.pop_front();
        bit [33:0] word = head.op ? 34'd0 : fill_word(head.vector);
        if (inject_settling()) stimulus_error("walker write while the injection arm is settling");
        if (armed) begin
          word[33] = ~word[33];
          armed = 0;
          armed_history.change(edge_ns, edge_ns, 0);
          parity_words_written++;
        end
        store[head.slot] = word;
        accept_edge.delete(head.id);
        if (head.op == 0) request_complete[head.id] = 1;
        else pending_matches.push_back('{edge_index: edge_index + 3, entry: head});
      end
      write_scheduled = 0;

      // commits
      if (captured_accepted)
        for (int k = 0; k < 3; k++)
          if (captured.commit_valid[k]) begin
            int x = captured.commit_sb[k];
            if (x >= ENTRIES) begin
              stimulus_error($sformatf("commit of entry %0d above the shadow", x));
            end else begin
              if (allocated_now[x]) stimulus_error($sformatf("commit and allocation of entry %0d at edge %0d", x, edge_index));
              committed_now[x] = 1;
              if (entry_state[x] == ENTRY_UNCOMMITTED) begin
                entry_state[x] = ENTRY_COMMITTED;
                for (int s = 0; s < 2; s++)
                  if (entry_pending[x][s]) begin
                    entry_member[x][s] = 1;
                    entry_pending[x][s] = 0;
                  end
              end else begin
                protocol_now++;
              end
            end
          end

      // invalidation match
      if (pending_matches.size() > 0 && pending_matches[0].edge_index == edge_index) begin
        match_t m = pending_matches.pop_front();
        int s = open_before;
        for (int x = 0; x < ENTRIES; x++)
          if (entry_state[x] != ENTRY_FREE && entry_slot[x] == m.entry.slot && m.entry.vector[entry_subpage[x]]) begin
            if (entry_state[x] == ENTRY_COMMITTED) begin
              entry_member[x][s] = 1;
            end else begin
              entry_pending[x][s] = 1;
              replay_now[x] = 1;
            end
          end
        if (s == 0) set_ids0.push_back(m.entry.id);
        else set_ids1.push_back(m.entry.id);
        set_last_match[s] = edge_index;
        set_pending_live[s] = 1;
        matches_done++;
      end

      // pending window
      for (int s = 0; s < 2; s++)
        if (set_pending_live[s] && edge_index >= set_last_match[s] + 3) begin
          for (int x = 0; x < ENTRIES; x++) entry_pending[x][s] = 0;
          set_pending_live[s] = 0;
        end

      // release and swap
      closed = 1 - open_before;
      if (count_before[closed] > 0) begin
        if (edge_index >= set_last_match[closed] + 5 && set_last_member[closed] < edge_index - 2) begin
          if (closed == 0) begin
            foreach (set_ids0[i]) request_complete[set_ids0[i]] = 1;
            set_ids0.delete();
          end else begin
            foreach (set_ids1[i]) request_complete[set_ids1[i]] = 1;
            set_ids1.delete();
          end
          open_set = closed;
          releases_done++;
        end
      end else if (count_before[open_before] > 0) begin
        open_set = closed;
      end

      // drain
      if (captured_accepted && captured.drain_valid) begin
        int x = captured.drain_sb;
        if (x >= ENTRIES) begin
          stimulus_error($sformatf("drain of entry %0d above the shadow", x));
        end else begin
          if (committed_now[x]) stimulus_error($sformatf("commit and drain of entry %0d at edge %0d", x, edge_index));
          entry_state[x] = ENTRY_FREE;
          entry_pending[x] = '0;
          entry_member[x] = '0;
        end
      end

      // allocation and result counts
      for (int p = 0; p < 3; p++)
        if (batch.valid[p]) begin
          if (batch.code[p] == CODE_PERMIT) begin
            if (batch.sb[p] < ENTRIES) begin
              entry_state[batch.sb[p]] = ENTRY_UNCOMMITTED;
              entry_slot[batch.sb[p]] = batch.slot[p];
              entry_subpage[batch.sb[p]] = batch.subpage[p];
              entry_pending[batch.sb[p]] = '0;
              entry_member[batch.sb[p]] = '0;
            end else begin
              protocol_now++;
            end
          end
          if (batch.code[p] == CODE_PARITY) parity_now++;
          out.result_valid[p] = 1;
          out.result_code[p] = batch.code[p];
          out.result_sb[p] = batch.sb[p];
        end

      // member history
      for (int s = 0; s < 2; s++)
        for (int x = 0; x < ENTRIES; x++)
          if (entry_member[x][s]) begin
            set_last_member[s] = edge_index;
            break;
          end

      // acknowledgment
      out.ack_count = ack_pending;
      owed -= ack_pending;
      ack_pending = 0;
      foreach (reported_ids[i]) begin
        walker_entry_t done = requests[reported_ids[i]];
        if (done.op == 1) begin
          outstanding_invalidates[done.slot]--;
          if (done.vector == 32'hffff_ffff && outstanding_invalidates[done.slot] == 0) slot_released[done.slot] = 1;
        end
        requests.delete(reported_ids[i]);
      end
      reported_ids.delete();
      while (oldest_unreported < next_request_id && request_complete.exists(oldest_unreported)) begin
        request_complete.delete(oldest_unreported);
        reported_ids.push_back(oldest_unreported);
        oldest_unreported++;
        ack_pending++;
      end

      // walker acceptance
      if (in.walker_valid && prev_ready) begin
        walker_entry_t entry = '{id: next_request_id, op: in.walker_op, slot: in.walker_slot, vector: in.walker_vector};
        if (in.walker_op == 0) begin
          bit from_queue;
          bit [33:0] word = current_word(in.walker_slot, from_queue);
          if (!slot_released[in.walker_slot] || outstanding_invalidates[in.walker_slot] != 0 || word[32])
            stimulus_error($sformatf("fill of slot %03h, which the model holds valid", in.walker_slot));
          slot_released[in.walker_slot] = 0;
        end else begin
          outstanding_invalidates[in.walker_slot]++;
        end
        queue.push_back(entry);
        accept_edge[next_request_id] = edge_index;
        requests[next_request_id] = entry;
        next_request_id++;
        owed++;
      end

      out.ready = edge_index >= core_clear_last && queue.size() < QUEUE_DEPTH && owed < OWED_LIMIT;
      prev_ready = out.ready;

      // arbitration for the read at the next edge
      begin
        bit clear_next = (edge_index + 1) <= core_clear_last;
        bit [2:0] lookup_live = accepted ? in.lookup_valid : 3'b000;
        bit [2:0] granted = '0;
        int head_bank = -1;
        lookup_batch_t next_batch = '0;
        if (queue.size() > 0 && !clear_next) begin
          bit head_grant = 1;
          if (revision_b) begin
            bit named = 0;
            for (int p = 0; p < 3; p++)
              if (lookup_live[p] && in.lookup_slot[p][3:0] == queue[0].slot[3:0]) named = 1;
            // A write that has waited four cycles since its acceptance no longer yields.
            head_grant = !named || queue.size() >= 6 || edge_index + 1 >= accept_edge[queue[0].id] + 5;
          end
          write_scheduled = head_grant;
          if (head_grant) head_bank = queue[0].slot[3:0];
        end
        if (!clear_next)
          for (int b = 0; b < BANKS; b++) begin
            int winner = -1;
            bit refused = 0;
            if (b == head_bank) continue;
            for (int k = 0; k < 3; k++) begin
              int p = (pointer[b] + k) % 3;
              if (winner < 0 && lookup_live[p] && in.lookup_slot[p][3:0] == b) winner = p;
            end
            if (winner < 0) continue;
            for (int p = 0; p < 3; p++)
              if (lookup_live[p] && in.lookup_slot[p][3:0] == b) begin
                if (in.lookup_slot[p] == in.lookup_slot[winner]) granted[p] = 1;
                else refused = 1;
              end
            if (refused) pointer[b] = (winner + 1) % 3;
          end
        next_batch.edge_index = edge_index + 4;
        for (int p = 0; p < 3; p++)
          if (lookup_live[p]) begin
            next_batch.valid[p] = 1;
            next_batch.sb[p] = in.lookup_sb[p];
            next_batch.slot[p] = in.lookup_slot[p];
            next_batch.subpage[p] = in.lookup_subpage[p];
            next_batch.code[p] = granted[p] ? lookup_code(in.lookup_slot[p], in.lookup_subpage[p]) : CODE_REPLAY;
          end
        if (|lookup_live) batches.push_back(next_batch);
      end

      // error counters
      if ((parity_now != 0 || protocol_now != 0) && count_clear_settling_at(edge_ns))
        stimulus_error("error event while COUNT_CLEAR is settling");
      if (core_copy[1]) held_errors += parity_now + protocol_now;
      if (!core_copy[1] && (parity_now != 0 || protocol_now != 0)) begin
        int parity_new = parity_count + parity_now;
        int protocol_new = protocol_count + protocol_now;
        parity_count = parity_new > COUNTER_MAX ? COUNTER_MAX : parity_new;
        protocol_count = protocol_new > COUNTER_MAX ? COUNTER_MAX : protocol_new;
        parity_history.change(edge_ns, edge_ns, parity_count);
        protocol_history.change(edge_ns, edge_ns, protocol_count);
      end

      out.replay_mask = replay_next;
      replay_next = replay_now;
      out.known = 1;
      core_out = out;
      captured = in;
      captured_accepted = accepted;
    endfunction

    function bit [2:0] lookup_code(bit [11:0] slot, bit [4:0] subpage);
      bit [33:0] word;
      for (int i = queue.size() - 1; i >= 0; i--)
        if (queue[i].slot == slot) begin
          if (queue[i].op) return CODE_MISS;
          return queue[i].vector[subpage] ? CODE_PERMIT : CODE_FAULT;
        end
      word = store[slot];
      if (^word) return CODE_PARITY;
      if (!word[32]) return CODE_MISS;
      return word[subpage] ? CODE_PERMIT : CODE_FAULT;
    endfunction

    // RING EDGE
    function void ring_step(int edge_index, real edge_ns, bit in_valid, bit [47:0] flit, bit [6:0] node_id);
      ring_outputs_t cur = ring_next;
      ring_outputs_t nxt = '0;
      bit [1:0] kind = flit[47:46];
      bit [6:0] node = flit[45:39];
      bit [6:0] address = flit[38:32];
      bit [31:0] data = flit[31:0];

      if (ring_low_at(edge_ns)) begin
        if (!ring_in_reset) begin
          ring_in_reset = 1;
          ring_fall_edge = edge_index;
          reset_meets_pulse();
          hold_handshake(ring_rise_ns + RESEND_DELAY_NS);
          ring_config = 2'b00;
          drop_resend();
          start_window(ring_fall_ns, ring_rise_ns + RESEND_DELAY_NS);
        end
        cur = '0;
        cur.known = ring_known && edge_index >= ring_fall_edge + synchronizer_edges();
        nxt.known = 1;
        ring_known = 1;
        ring_out = cur;
        ring_next = nxt;
        return;
      end
      if (ring_in_reset) begin
        ring_in_reset = 0;
        ring_release_edge = edge_index;
        ring_accept_edge = edge_index + synchronizer_edges() + 1;
        ring_zero_last_edge = edge_index + synchronizer_edges() + FIRST_SNAPSHOT_EDGES;
      end

      nxt.known = ring_known;
      if (edge_index < ring_accept_edge) begin
        if (in_valid) stimulus_error($sformatf("flit presented for ring edge %0d inside the release window", edge_index));
      end else if (in_valid) begin
        nxt.valid = 1;
        nxt.flit = flit;
        if (kind <= 2'd1 && node == node_id) begin
          bit [31:0] answer = '0;
          if (address == REG_CONFIG) begin
            // A write of the value already held changes neither register nor copy, but it is
            // still sent to the core and holds the handshake.
            if (kind == 2'd1 && data[1:0] != ring_config) begin
              if (pulse_allowed(edge_ns)) begin
                pulse_active = 1;
                pulse_value = ring_config;
                pulses_done++;
              end else if (window_active) begin
                stimulus_error("CONFIG write while the core copy is settling");
              end else begin
                write_from_idle = handshake_idle_at(edge_ns);
              end
              ring_config = data[1:0];
              config_change_ns = edge_ns;
              start_window(edge_ns, edge_ns + RING_PERIOD_NS + COPY_DELAY_NS);
            end
            if (kind == 2'd1) hold_handshake(edge_ns + HANDSHAKE_IDLE_NS);
            answer = {30'd0, ring_config};
          end else if (address == REG_ERRORS) begin
            nxt.snapshot = 2'd1;
          end else if (address == REG_STATUS) begin
            nxt.snapshot = 2'd2;
          end
          nxt.flit = {kind + 2'd2, node_id, address, answer};
        end
      end
      ring_out = cur;
      ring_next = nxt;
    endfunction

    // SNAPSHOT CHECK
    // A read of ERRORS or STATUS returns values that the core held in the 12 ring periods before
    // the response. The ring sees the configuration-valid flag fall and zeroes its snapshot within
    // 3 ring periods of the edge at which the synchronized core reset asserts, so a response after
    // that returns values held since that edge. After a ring reset the first snapshot is taken
    // within 8 ring periods of the first edge out of reset (edge n + 2, or edge n in test mode,
    // when ring_rst_n rises before edge n), and a response loaded up to that edge may instead
    // return the reset value 0. The bench keeps reset edges 20 ps away from clock edges, so the
    // first synchronizer stage never misses edge n.
    function bit snapshot_ok(bit [1:0] which, bit [31:0] data, real response_ns, int response_edge, output string expected);
      real start_ns = response_ns - SNAPSHOT_AGE_NS;
      bit zero_allowed = response_edge <= ring_zero_last_edge;
      bit held;
      string rule = $sformatf("held from %0.3f ns", start_ns);
      if (response_ns > core_zero_ns + SNAPSHOT_ZERO_NS && start_ns <= core_zero_ns) begin
        start_ns = core_zero_ns + 0.001;
        rule = $sformatf("held after the core reset at %0.3f ns", core_zero_ns);
      end
      if (zero_allowed) rule = {rule, $sformatf(", or 0 up to ring edge %0d after the ring reset", ring_zero_last_edge)};
      if (which == 2'd1) begin
        expected = $sformatf("parity{%s } protocol{%s } (%s)", parity_history.describe(start_ns, response_ns),
                             protocol_history.describe(start_ns, response_ns), rule);
        held = parity_history.held(start_ns, response_ns, data[15:0]) &&
               protocol_history.held(start_ns, response_ns, data[31:16]);
      end else begin
        expected = $sformatf("valid{%s } armed{%s } upper 0 (%s)", valid_history.describe(start_ns, response_ns),
                             armed_history.describe(start_ns, response_ns), rule);
        held = data[31:2] == 30'd0 && valid_history.held(start_ns, response_ns, data[0]) &&
               armed_history.held(start_ns, response_ns, data[1]);
      end
      return held || zero_allowed && data == 32'd0;
    endfunction
  endclass

endpackage
