// Caribou-BIN top-level testbench
`timescale 1ns/1ps

module caribou_bin_tb;
  import bin_pkg::*;

  // Vector files
  localparam int STIM_BITS = 1092;
  localparam int WANT_BITS = 168;
  localparam int STIM_DEPTH = 8192;
  localparam int WANT_DEPTH = 65536;
  localparam int BATCH_DEPTH = 4096;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_CORE_RESET = 4'd2;
  localparam logic [3:0] OP_RASTER_RESET = 4'd3;
  localparam logic [3:0] OP_BOTH_RESET = 4'd4;
  localparam logic [3:0] OP_DRAIN = 4'd5;
  localparam logic [3:0] OP_MARK = 4'd6;
  localparam logic [3:0] OP_REFETCH = 4'd7;
  localparam logic [3:0] OP_POWER_UP = 4'd8;
  localparam logic [3:0] OP_COUNT = 4'hF;

  // Phase markers
  localparam int MARK_STRIP = 1;
  localparam int MARK_LIST = 2;
  localparam int MARK_DRAIN = 3;
  localparam int MARK_ONE_BIN = 4;
  localparam int MARK_NO_CULL = 5;
  localparam int MARK_TWO_ROWS = 6;
  localparam int MARK_SPARSE = 7;

  // Batch headers timed per lane and phase
  localparam int PHASE_HEADERS = 16;

  // Drain goal, primitives per 1000 raster cycles
  localparam int DRAIN_GOAL = 1900;

  // Smallest sparse window worth a figure
  localparam int SPARSE_MIN_SLOTS = 512;

  // Primitives that must leave between the release of a fill and the sparse window, far
  // more than the drain's own buffers can hold
  localparam int SPARSE_LEAD_SLOTS = 256;

  // Drain window over full and empty groups, in raster cycles from the first word.
  // +groups_window=N replaces the default length.
  localparam int GROUPS_LEAD = 10;
  localparam int GROUPS_WINDOW = 400;

  // Groups of a lane's batch
  localparam int GROUP_SIZE = 32;
  localparam int GROUPS_PER_BATCH = 8;

  // Watchdogs
  localparam int BEAT_WATCHDOG = 20000;
  localparam int DRAIN_WATCHDOG = 20000;
  localparam int MAX_ERRORS = 10;
  localparam realtime RUN_LIMIT_NS = 60000.0;

  // Design ports
  logic          core_clk;
  logic          raster_clk;
  logic          core_rst_n;
  logic          raster_rst_n;
  logic          scan_en;
  logic [51:0]   scan_in;
  logic [51:0]   scan_out;
  logic          export_valid;
  logic          export_ready;
  logic [1087:0] export_data;
  logic          refetch_valid;
  logic          refetch_ready;
  logic [271:0]  refetch_data;

  caribou_bin dut (
    .core_clk      (core_clk),
    .raster_clk    (raster_clk),
    .core_rst_n    (core_rst_n),
    .raster_rst_n  (raster_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .export_valid  (export_valid),
    .export_ready  (export_ready),
    .export_data   (export_data),
    .refetch_valid (refetch_valid),
    .refetch_ready (refetch_ready),
    .refetch_data  (refetch_data)
  );

  // Vectors and the expected stream
  logic [STIM_BITS-1:0] stim [STIM_DEPTH];
  logic [WANT_BITS-1:0] wanted [WANT_DEPTH];
  int next_same [WANT_DEPTH];
  int stim_count;
  int want_count;
  string test_name;
  string vectors_name;
  string cases_dir;

  int batch_count;
  int batch_first [BATCH_DEPTH];
  int batch_end [BATCH_DEPTH];
  logic [23:0] batch_key [BATCH_DEPTH];
  bit batch_droppable [BATCH_DEPTH];
  bit batch_cut [BATCH_DEPTH];
  bit batch_optional [BATCH_DEPTH];
  int batch_taken [BATCH_DEPTH];

  // Receiving state
  int current;
  int head [64];
  int remaining;
  longint slots_taken;
  longint slots_dropped;

  // Source state
  int epoch;
  int header_count [4];
  int window_from [4];
  longint beats_accepted;

  // Cycle counts
  longint core_cycle;
  longint raster_cycle;
  longint last_transfer_raster;

  // Reset tracking
  realtime core_fall_time;
  realtime raster_fall_time;
  bit at_core_negedge;
  int core_reset_core_edges;
  int core_reset_raster_edges;
  bit core_cut_pending;
  int core_cut_edges;
  int raster_reset_raster_edges;
  bit raster_deadline_armed;
  int raster_deadline_core_edges;
  bit raster_window;
  int reset_recent;
  bit recover_armed;
  int recover_raster_edges;
  int recover_core_edges;

  // Refetch port state
  int ready_mode;
  int ready_probability;
  longint ready_release;
  longint stall_at;
  int stall_left;
  bit stall_started;
  int stall_blocked;
  logic [31:0] ready_lfsr;
  bit judge_raster;
  bit stalled;
  logic [271:0] held_word;

  // Power-up with the raster reset held longer
  bit power_hold;

  // Phases
  bit phase_open;
  int phase_id;
  int phase_counts [4];
  int phase_headers [4];
  longint phase_header_cycle [4][PHASE_HEADERS];
  longint phase_open_raster;
  longint phase_open_slots;

  // Sparse drain window
  bit sparse_test;
  int sparse_goal;
  bit sparse_marked;
  int sparse_runs;
  int sparse_first_number;
  int sparse_last_number;
  longint sparse_total;
  longint sparse_slots;
  longint sparse_mark_slots;
  longint sparse_lead;
  longint sparse_first_raster;
  longint sparse_last_raster;
  longint sparse_ready_low;

  // Drain window over full and empty groups
  bit groups_test;
  int groups_goal;
  int groups_window;
  longint groups_first_word;
  longint groups_slots;
  int groups_first_number;
  int groups_last_number;
  int groups_next_number;
  bit groups_after;
  longint groups_ready_low;

  // Either drain probe, which needs the lane taps
  bit probe_test;

  // Returned counts, judged at every raster edge where the drain taps are bound
  bit returns_required;
  bit returns_armed;
  bit returns_in_reset;
  bit returns_clear_allowed;
  logic [19:0] returns_last;
  longint returns_steps [4];
  longint returns_clears;
  longint returns_judged;

  // Directed test of one return a raster cycle
  bit returns_test;
  int ready_release_record;
  bit returns_released;
  int returns_target;
  longint returns_first_offer;
  longint returns_capture;
  longint returns_reached [3];
  longint returns_word;
  longint returns_release_cycle;

  // Groups, keyed by batch number and group: when each closed at its lane's port and
  // when its first primitive left the block
  int triangle_of [WANT_DEPTH];
  realtime group_closed [int];
  realtime group_first_sent [int];
  int lane_batches [4];
  int lane_group [4];
  int lane_group_size [4];

  int errors;

  // Field access
  function automatic logic [23:0] key_of(int i);
    return wanted[i][159:136];
  endfunction

  function automatic int bin_of(int i);
    return int'(wanted[i][7:2]);
  endfunction

  function automatic string slot_text(logic [135:0] slot);
    return $sformatf("bin %0d front %0d minz %08x vertices %08x %08x %08x",
                     slot[7:2], slot[1], slot[39:8], slot[71:40], slot[103:72], slot[135:104]);
  endfunction

  function automatic string batch_text(int b);
    return $sformatf("batch %0d (epoch %0d)", batch_key[b][15:0], batch_key[b][23:16]);
  endfunction

  // Report an error and count it
  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Load the vectors and index the expected stream by batch
  task automatic load_vectors();
    string stim_path;
    string want_path;
    int last [64];
    stim_path = {cases_dir, "/", vectors_name, ".stim.hex"};
    want_path = {cases_dir, "/", vectors_name, ".expect.hex"};
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < WANT_DEPTH; i++) wanted[i] = '0;
    $readmemh(stim_path, stim);
    $readmemh(want_path, wanted);

    if (stim[0][STIM_BITS-1 -: 4] != OP_COUNT || stim[0][31:0] == 0 || stim[0][31:0] >= STIM_DEPTH) begin
      $display("cannot read %s", stim_path);
      $display("BENCH FAIL");
      $fatal(1, "no stimulus");
    end
    stim_count = int'(stim[0][31:0]);
    want_count = int'(wanted[0][31:0]);
    if (want_count >= WANT_DEPTH || wanted[0][WANT_BITS-1:32] != 0) begin
      $display("cannot read %s", want_path);
      $display("BENCH FAIL");
      $fatal(1, "no expected stream");
    end

    batch_count = 0;
    for (int i = 1; i <= want_count; i++) begin
      if (i == 1 || key_of(i) != key_of(i - 1)) begin
        if (i > 1 && key_of(i) < key_of(i - 1)) fail($sformatf("%s: line %0d out of batch order", want_path, i));
        if (batch_count >= BATCH_DEPTH) begin
          $display("BENCH FAIL");
          $fatal(1, "too many batches in %s", want_path);
        end
        batch_first[batch_count] = i;
        batch_key[batch_count] = key_of(i);
        batch_droppable[batch_count] = wanted[i][160];
        batch_cut[batch_count] = 0;
        batch_optional[batch_count] = 0;
        batch_taken[batch_count] = 0;
        batch_count++;
      end
      batch_end[batch_count - 1] = i + 1;
    end

    // Link each entry to the next one of its bin in the same batch
    for (int b = 0; b < batch_count; b++) begin
      for (int k = 0; k < 64; k++) last[k] = -1;
      for (int i = batch_end[b] - 1; i >= batch_first[b]; i--) begin
        next_same[i] = last[bin_of(i)];
        last[bin_of(i)] = i;
      end
    end

    // Number each batch's triangles: a triangle's lines differ only in their ascending bins
    for (int b = 0; b < batch_count; b++) begin
      int triangle;
      triangle = -1;
      for (int i = batch_first[b]; i < batch_end[b]; i++) begin
        if (i == batch_first[b] || wanted[i][135:8] != wanted[i - 1][135:8] || wanted[i][1] != wanted[i - 1][1]
            || bin_of(i) <= bin_of(i - 1))
          triangle++;
        triangle_of[i] = triangle;
      end
    end
    $display("test %s: %0d operations, %0d expected primitives in %0d batches",
             test_name, stim_count, want_count, batch_count);
  endtask

  function automatic int group_key(int number, int group);
    return number * 16 + group;
  endfunction

  function automatic bit in_sparse_window(int b);
    int number;
    number = int'(batch_key[b][15:0]);
    return batch_key[b][23:16] == 0 && number >= sparse_first_number && number <= sparse_last_number;
  endfunction

  // Take the sparse window from its marker and check that each of its groups holds
  // exactly the marked number of entries in every bin that it touches
  function automatic void sparse_mark(logic [1087:0] data);
    int count [GROUPS_PER_BATCH][64];
    int group;
    int groups;
    int touched;
    longint bin_total;
    if (!sparse_test) return;
    sparse_first_number = int'(data[63:32]);
    sparse_last_number = int'(data[95:64]);
    sparse_runs = int'(data[127:96]);
    sparse_marked = 1;
    sparse_mark_slots = slots_taken;
    sparse_total = 0;
    groups = 0;
    bin_total = 0;
    for (int b = 0; b < batch_count; b++) begin
      if (!in_sparse_window(b)) continue;
      for (int g = 0; g < GROUPS_PER_BATCH; g++)
        for (int k = 0; k < 64; k++) count[g][k] = 0;
      for (int i = batch_first[b]; i < batch_end[b]; i++) begin
        group = triangle_of[i] / GROUP_SIZE;
        count[group][bin_of(i)]++;
        sparse_total++;
      end
      for (int g = 0; g < GROUPS_PER_BATCH; g++) begin
        touched = 0;
        for (int k = 0; k < 64; k++) begin
          if (count[g][k] == 0) continue;
          touched++;
          if (count[g][k] != sparse_runs) begin
            fail($sformatf("sparse window: group %0d of %s holds %0d entries in bin %0d, not %0d",
                           g, batch_text(b), count[g][k], k, sparse_runs));
            return;
          end
        end
        if (touched > 0) groups++;
        bin_total += touched;
      end
    end
    if (groups == 0 || sparse_total < SPARSE_MIN_SLOTS) begin
      fail($sformatf("sparse window of batches %0d to %0d holds %0d primitives, fewer than %0d",
                     sparse_first_number, sparse_last_number, sparse_total, SPARSE_MIN_SLOTS));
      return;
    end
    $display("sparse window: batches %0d to %0d, %0d groups of %0d bins, runs of %0d, %0d primitives",
             sparse_first_number, sparse_last_number, groups, bin_total / groups, sparse_runs, sparse_total);
  endfunction

  // Note when each group's first primitive left the block
  function automatic void probe_slot(int b, int i);
    int key;
    key = group_key(int'(batch_key[b][15:0]), triangle_of[i] / GROUP_SIZE);
    if (!group_first_sent.exists(key)) group_first_sent[key] = $realtime;
    if (sparse_test) sparse_slot(b);
    if (groups_test) groups_slot(b);
  endfunction

  // Count a received slot of the sparse window
  function automatic void sparse_slot(int b);
    if (!sparse_marked || !in_sparse_window(b)) return;
    if (sparse_slots == 0) begin
      sparse_first_raster = raster_cycle;
      sparse_lead = slots_taken - 1 - sparse_mark_slots;
      $display("[%0t] sparse window opens at raster cycle %0d, %0d primitives after its marker", $realtime,
               raster_cycle, sparse_lead);
    end
    sparse_slots++;
    sparse_last_raster = raster_cycle;
    if (sparse_slots == sparse_total)
      $display("[%0t] sparse window closes at raster cycle %0d", $realtime, raster_cycle);
  endfunction

  // The drain may wait for a group only if that group closed at its lane's port after the
  // drain began the group ahead of it. Check every group of the window's batches, and those
  // of the batch after them, against that.
  function automatic void groups_closed_check(string window, int first_number, int last_number);
    int ahead;
    int key;
    int late;
    int worst_key;
    bit judged;
    realtime lead;
    realtime worst;
    ahead = -1;
    late = 0;
    judged = 0;
    worst = 0.0;
    worst_key = 0;
    for (int n = 0; n <= last_number + 1; n++) begin
      if (!group_closed.exists(group_key(n, 0))) begin
        fail($sformatf("batch %0d closed no group at its lane's port", n));
        return;
      end
      for (int g = 0; group_closed.exists(group_key(n, g)); g++) begin
        key = group_key(n, g);
        if (n >= first_number && ahead >= 0) begin
          lead = group_first_sent[ahead] - group_closed[key];
          if (!judged || lead < worst) begin
            worst = lead;
            worst_key = key;
          end
          judged = 1;
          if (lead < 0.0) late++;
        end
        if (n > last_number) break;
        if (group_first_sent.exists(key)) ahead = key;
      end
    end
    if (!judged) begin
      fail($sformatf("no group of the %s window could be judged", window));
      return;
    end
    if (late > 0)
      fail($sformatf("%0d groups of the %s window closed after the drain began the group ahead of them, worst batch %0d group %0d by %.1f ns, so the drain may have waited for them",
                     late, window, worst_key / 16, worst_key % 16, -worst));
    else
      $display("%s window: each group closed at its lane's port at least %.1f ns before the drain began the group ahead of it",
               window, worst);
  endfunction

  // Judge the drain rate over the sparse window
  function automatic void sparse_verdict();
    longint cycles;
    longint rate;
    if (!sparse_marked) begin
      fail($sformatf("%s vectors mark no sparse window", vectors_name));
      return;
    end
    if (sparse_slots != sparse_total) begin
      fail($sformatf("sparse window incomplete: %0d of %0d primitives", sparse_slots, sparse_total));
      return;
    end
    cycles = sparse_last_raster - sparse_first_raster + 1;
    rate = sparse_slots * 1000 / cycles;
    $display("sparse window: %0d primitives over %0d raster cycles, raster cycles %0d to %0d",
             sparse_slots, cycles, sparse_first_raster, sparse_last_raster);
    $display("FIGURE drain_sparse_prim_per_kcycle %0d", rate);

    if (sparse_lead < SPARSE_LEAD_SLOTS)
      fail($sformatf("sparse window opened %0d primitives after its marker, fewer than %0d",
                     sparse_lead, SPARSE_LEAD_SLOTS));
    if (sparse_ready_low > 0)
      fail($sformatf("refetch_ready low in %0d raster cycles of the sparse window", sparse_ready_low));
    groups_closed_check("sparse", sparse_first_number, sparse_last_number);
    if (rate < sparse_goal)
      fail($sformatf("drain_sparse below the goal: %0d primitives per 1000 raster cycles against %0d",
                     rate, sparse_goal));
  endfunction

  // Count a received slot of the window that opens GROUPS_LEAD raster cycles after the first word
  function automatic void groups_slot(int b);
    longint offset;
    int number;
    if (groups_first_word < 0) begin
      groups_first_word = raster_cycle;
      $display("[%0t] first word at raster cycle %0d, window of raster cycles %0d to %0d", $realtime,
               raster_cycle, raster_cycle + GROUPS_LEAD, raster_cycle + GROUPS_LEAD + groups_window - 1);
    end
    offset = raster_cycle - groups_first_word;
    if (offset < GROUPS_LEAD) return;
    number = int'(batch_key[b][15:0]);
    if (offset >= GROUPS_LEAD + groups_window) begin
      if (!groups_after) groups_next_number = number;
      groups_after = 1;
      return;
    end
    if (groups_slots == 0) groups_first_number = number;
    groups_last_number = number;
    groups_slots++;
  endfunction

  // Judge the drain rate over the window
  function automatic void groups_verdict();
    longint rate;
    if (groups_first_word < 0) begin
      fail("no word left the block");
      return;
    end
    if (!groups_after) begin
      fail($sformatf("%s vectors end inside the window", vectors_name));
      return;
    end
    rate = groups_slots * 1000 / groups_window;
    $display("groups window: %0d primitives over %0d raster cycles, batches %0d to %0d",
             groups_slots, groups_window, groups_first_number, groups_last_number);
    $display("FIGURE drain_groups_prim_per_kcycle %0d", rate);

    if (groups_ready_low > 0)
      fail($sformatf("refetch_ready low in %0d raster cycles of the window", groups_ready_low));

    // Judge the empty groups after the window's last primitive too, up to the group of the
    // first primitive after the window, because the drain may have begun any of them inside it
    groups_closed_check("groups", groups_first_number,
                        groups_next_number > groups_last_number ? groups_next_number - 1 : groups_last_number);
    if (rate < groups_goal)
      fail($sformatf("drain_groups below the expected figure: %0d primitives per 1000 raster cycles against %0d",
                     rate, groups_goal));
  endfunction

  // Make batch b the one being received
  function automatic void open_batch(int b);
    current = b;
    for (int k = 0; k < 64; k++) head[k] = -1;
    remaining = 0;
    if (b >= batch_count) return;
    for (int i = batch_end[b] - 1; i >= batch_first[b]; i--) head[bin_of(i)] = i;
    remaining = batch_end[b] - batch_first[b] - batch_taken[b];
  endfunction

  function automatic bit issued(int b);
    int number;
    int lane;
    if (int'(batch_key[b][23:16]) != (epoch & 255)) return int'(batch_key[b][23:16]) < (epoch & 255);
    number = int'(batch_key[b][15:0]);
    lane = number % 4;
    return number / 4 < header_count[lane];
  endfunction

  // Step past finished, cut and given-up batches
  function automatic void settle();
    while (current < batch_count) begin
      if (batch_cut[current]) begin
        if (remaining > 0 && !batch_droppable[current]) begin
          if (batch_optional[current] && batch_taken[current] == 0) begin
            $display("[%0t] %s was accepted before the flush and is dropped", $realtime, batch_text(current));
          end else begin
            fail($sformatf("%s lost %0d primitives at a reset, first %s", batch_text(current), remaining,
                           slot_text(wanted[batch_first[current]][135:0])));
          end
        end
        slots_dropped += remaining;
        open_batch(current + 1);
      end else if (remaining == 0) begin
        open_batch(current + 1);
      end else begin
        break;
      end
    end
  endfunction

  // Where a received slot appears in the expected stream
  function automatic void locate(logic [135:0] slot);
    for (int i = 1; i <= want_count; i++) begin
      if (wanted[i][135:0] == slot) begin
        for (int b = 0; b < batch_count; b++) begin
          if (i >= batch_first[b] && i < batch_end[b]) begin
            $display("    it is expected in %s, line %0d of the expect file%s", batch_text(b), i,
                     b == current ? ", behind the head of its bin" : "");
          end
        end
        return;
      end
    end
    $display("    it appears nowhere in the expected stream");
  endfunction

  // Check one received slot against the head of its bin
  function automatic void take_slot(logic [135:0] slot);
    int bin;
    int i;
    bin = int'(slot[7:2]);
    settle();
    forever begin
      if (current >= batch_count) begin
        $display("    received %s", slot_text(slot));
        locate(slot);
        fail("primitive after the end of the expected stream");
        return;
      end
      i = head[bin];
      if (i >= 0 && wanted[i][135:0] == slot) begin
        head[bin] = next_same[i];
        if (returns_test && i == returns_target) returns_word = raster_cycle;
        remaining--;
        batch_taken[current]++;
        slots_taken++;
        if (probe_test) probe_slot(current, i);
        settle();
        return;
      end
      if (batch_optional[current] && batch_taken[current] == 0) begin
        $display("[%0t] %s was accepted before the flush and is dropped", $realtime, batch_text(current));
        slots_dropped += remaining;
        open_batch(current + 1);
        settle();
        continue;
      end
      $display("    received %s", slot_text(slot));
      if (i >= 0) $display("    expected %s", slot_text(wanted[i][135:0]));
      else $display("    expected nothing more in bin %0d for this batch", bin);
      locate(slot);
      fail($sformatf("refetch mismatch in bin %0d while receiving %s (%0d of its primitives outstanding)",
                     bin, batch_text(current), remaining));
      return;
    end
  endfunction

  // A drain waits for every batch sent so far, except those that may be dropped
  function automatic bit drain_pending();
    settle();
    for (int b = current; b < batch_count; b++) begin
      if (!issued(b)) return 0;
      if (batch_cut[b]) continue;
      if (batch_optional[b] && batch_taken[b] == 0) continue;
      return 1;
    end
    return 0;
  endfunction

  // Mark the batches that a reset removes
  function automatic void cut_batches(bit whole_epoch);
    int number;
    for (int b = current; b < batch_count; b++) begin
      if (int'(batch_key[b][23:16]) < (epoch & 255)) begin
        batch_cut[b] = 1;
      end else if (!whole_epoch && int'(batch_key[b][23:16]) == (epoch & 255)) begin
        number = int'(batch_key[b][15:0]);
        if (number / 4 < window_from[number % 4]) batch_cut[b] = 1;
        else if (number / 4 < header_count[number % 4]) batch_optional[b] = 1;
      end
    end
    settle();
  endfunction

  // Clocks
  real core_period_ns;
  int raster_phase_ps;

  initial begin
    core_period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // 1.2 GHz from 833, 834 and 833 ps cycles
  initial begin
    int step;
    raster_phase_ps = 211;
    void'($value$plusargs("raster_phase_ps=%d", raster_phase_ps));
    raster_clk = 1'b0;
    step = 0;
    #(raster_phase_ps * 0.001);
    forever begin
      raster_clk = 1'b1;
      #0.417;
      raster_clk = 1'b0;
      #(step == 1 ? 0.417 : 0.416);
      step = (step + 1) % 3;
    end
  end

  initial begin
    #(RUN_LIMIT_NS);
    $display("run time limit reached at core cycle %0d", core_cycle);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Core-side monitor
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;

    // Count only edges after a reset fell, which may share a time step with it
    if (!core_rst_n && $realtime > core_fall_time) begin
      core_reset_core_edges++;
      if (core_reset_core_edges >= 4 && export_ready !== 1'b0)
        fail($sformatf("export_ready not low at core edge %0d after core_rst_n fell", core_reset_core_edges));
    end

    if (stall_started && stall_left > 0 && export_valid && export_ready !== 1'b1) stall_blocked++;

    if (power_hold && core_rst_n && export_ready !== 1'b0)
      fail("export_ready high before the raster side left its power-up reset");

    if (raster_deadline_armed) begin
      raster_deadline_core_edges++;
      if (raster_deadline_core_edges >= 4) begin
        if (export_ready !== 1'b0)
          fail("export_ready not low by the 3rd core edge after the 4th raster edge of a raster reset");
        if (raster_window) begin
          raster_window = 0;
          cut_batches(0);
        end
        if (raster_rst_n) raster_deadline_armed = 0;
      end
    end

    if (recover_armed) begin
      if (export_ready === 1'b1) begin
        recover_armed = 0;
      end else if (recover_raster_edges >= 12) begin
        recover_core_edges++;
        if (recover_core_edges > 12) begin
          recover_armed = 0;
          fail("export_ready not high within 12 raster and 12 core cycles of the reset's end");
        end
      end
    end
  end

  // Group ends at the lanes' primitive ports. Only the drain probe's build drives these
  // wires, by binding the lane taps, because the bench that sign-off runs must not reach
  // inside the design.
  wire       lane_taps_bound;
  wire [3:0] lane_prim_valid;
  wire [3:0] lane_prim_ready;
  wire [3:0] lane_prim_has;
  wire [3:0] lane_prim_last;

  always @(posedge core_clk) begin
    if (probe_test && core_rst_n) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_prim_valid[l] === 1'b1 && lane_prim_ready[l] === 1'b1) begin
          if (lane_prim_has[l]) lane_group_size[l]++;
          if (lane_prim_last[l] || lane_group_size[l] == GROUP_SIZE) begin
            group_closed[group_key(4 * lane_batches[l] + l, lane_group[l])] = $realtime;
            lane_group[l]++;
            lane_group_size[l] = 0;
          end
          if (lane_prim_last[l]) begin
            lane_batches[l]++;
            lane_group[l] = 0;
          end
        end
      end
    end
  end

  // Returned counts, raster reset state, table captures and record loads of the drain.
  // Only builds that bind the drain taps drive these wires, for the same reason as above.
  wire         drain_taps_bound;
  wire [19:0]  drain_returned_gray;
  wire         drain_in_reset;
  wire         drain_flush_ack;
  wire         drain_capture;
  wire [135:0] drain_captured_slot0;
  wire [135:0] drain_captured_slot1;
  wire         drain_record_taken;
  wire [9:0]   drain_record_batch;

  function automatic logic [4:0] gray_of(int value);
    logic [4:0] binary;
    binary = 5'(value);
    return binary ^ (binary >> 1);
  endfunction

  function automatic int value_of(logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int b = 3; b >= 0; b--) binary[b] = binary[b + 1] ^ gray[b];
    return int'(binary);
  endfunction

  // Judge the returned counts at a raster edge. Each sample holds what the edge before it
  // wrote, under the reset state sampled with the previous one. Outside reset a count may
  // only take one Gray step forward, in a raster cycle in which no other count steps.
  // While the drain is in reset the counts hold, and they may clear to zero once it has
  // seen the core side's flush acknowledge. Judging starts at the power-on clear.
  function automatic void returns_sample();
    logic [19:0] counts;
    logic [4:0] was;
    logic [4:0] now;
    int stepped;
    bit cleared;
    counts = drain_returned_gray;
    if (!returns_armed && returns_in_reset && returns_clear_allowed) returns_armed = 1;
    if (returns_armed) begin
      returns_judged++;
      stepped = 0;
      cleared = 0;
      if ($isunknown(counts)) fail($sformatf("returned counts unknown at raster cycle %0d: %b", raster_cycle, counts));
      for (int l = 0; l < 4; l++) begin
        was = returns_last[5*l +: 5];
        now = counts[5*l +: 5];
        if (now === was) continue;
        if (returns_in_reset) begin
          if (returns_clear_allowed && now === 5'd0) cleared = 1;
          else if (returns_clear_allowed)
            fail($sformatf("returned count of lane %0d went from %05b to %05b in reset at raster cycle %0d, not a clear",
                           l, was, now, raster_cycle));
          else
            fail($sformatf("returned count of lane %0d went from %05b to %05b at raster cycle %0d, in reset before the flush acknowledge",
                           l, was, now, raster_cycle));
        end else if (now === gray_of(value_of(was) + 1)) begin
          stepped++;
          returns_steps[l]++;
        end else begin
          fail($sformatf("returned count of lane %0d went from %05b to %05b at raster cycle %0d, not one Gray step",
                         l, was, now, raster_cycle));
        end
      end
      if (stepped > 1)
        fail($sformatf("returned counts of %0d lanes stepped at raster cycle %0d: %b to %b", stepped, raster_cycle,
                       returns_last, counts));
      if (cleared) returns_clears++;
    end
    returns_last = counts;
    returns_in_reset = drain_in_reset === 1'b1;
    returns_clear_allowed = drain_in_reset === 1'b1 && drain_flush_ack === 1'b1;
  endfunction

  // Follow lane 0's count in the directed test. Its first group is batch 0's, so the count
  // must step to 1 at the edge that captures that group's last table read, and step to 2,
  // for batch 4's empty group, only at a later edge.
  function automatic void returns_directed();
    int lane0;
    if (returns_first_offer < 0 && refetch_valid === 1'b1) returns_first_offer = raster_cycle;
    if (returns_capture < 0 && drain_capture === 1'b1
        && (drain_captured_slot0 === wanted[returns_target][135:0]
            || drain_captured_slot1 === wanted[returns_target][135:0])) begin
      returns_capture = raster_cycle;
      $display("[%0t] batch 0's last table read captured at raster cycle %0d", $realtime, raster_cycle);
    end
    lane0 = value_of(drain_returned_gray[4:0]);
    for (int n = 1; n <= 2; n++) begin
      if (returns_reached[n] < 0 && lane0 >= n && returns_armed) begin
        returns_reached[n] = raster_cycle;
        $display("[%0t] lane 0's returned count reads %0d at raster cycle %0d", $realtime, lane0, raster_cycle);
      end
    end
  endfunction

  // Check the directed test when the drain takes the record that releases refetch_ready
  function automatic void returns_release();
    returns_released = 1;
    if (returns_first_offer < 0)
      fail("refetch_ready rose before the first refetch word was offered");
    if (value_of(drain_returned_gray[4:0]) != 0)
      fail("lane 0's count stepped before the drain took batch 4's record, so the empty group never waited");
  endfunction

  function automatic void returns_verdict();
    int lane_value [4];
    if (!returns_armed) begin
      fail("returned counts never judged: the drain was never seen clearing them");
      return;
    end
    $display("returned counts: %0d, %0d, %0d and %0d steps in lanes 0 to 3, %0d clears, %0d raster edges judged",
             returns_steps[0], returns_steps[1], returns_steps[2], returns_steps[3], returns_clears, returns_judged);
    if (!returns_test) return;

    for (int l = 0; l < 4; l++) lane_value[l] = value_of(drain_returned_gray[5*l +: 5]);
    $display("drain_returns: lane counts %0d, %0d, %0d and %0d; first word offered at raster cycle %0d, refetch_ready high from %0d",
             lane_value[0], lane_value[1], lane_value[2], lane_value[3], returns_first_offer, returns_release_cycle);
    $display("drain_returns: last read of batch 0 captured at raster cycle %0d, its word taken at %0d; lane 0 read 1 at %0d and 2 at %0d",
             returns_capture, returns_word, returns_reached[1], returns_reached[2]);
    if (!returns_released) fail("the drain never took batch 4's record while refetch_ready was low");
    if (lane_value[0] != 2 || lane_value[1] != 1 || lane_value[2] != 1 || lane_value[3] != 1)
      fail($sformatf("returned counts end at %0d, %0d, %0d and %0d, not 2, 1, 1 and 1", lane_value[0], lane_value[1],
                     lane_value[2], lane_value[3]));
    if (returns_capture < 0) begin
      fail("the drain was never seen capturing batch 0's last table read");
      return;
    end
    if (returns_reached[1] != returns_capture + 1)
      fail($sformatf("lane 0's count read 1 at raster cycle %0d, not right after the capture at %0d",
                     returns_reached[1], returns_capture));
    if (returns_reached[2] < returns_capture + 2)
      fail($sformatf("lane 0's count read 2 at raster cycle %0d, before the edge after the capture at %0d",
                     returns_reached[2], returns_capture));
  endfunction

  // Raster-side monitor and refetch_ready
  always @(posedge raster_clk) begin
    logic [135:0] slot0;
    logic [135:0] slot1;
    raster_cycle <= raster_cycle + 1;

    // Judge the returned counts
    if (returns_required && drain_taps_bound === 1'b1) begin
      returns_sample();
      if (returns_test) returns_directed();
    end

    if (!core_rst_n || !raster_rst_n) reset_recent = 0;
    else if (reset_recent < 1000) reset_recent++;
    if (recover_armed) recover_raster_edges++;

    if (!core_rst_n && $realtime > core_fall_time) begin
      core_reset_raster_edges++;
      if (core_reset_raster_edges >= 5 && refetch_valid !== 1'b0)
        fail($sformatf("refetch_valid not low at raster edge %0d after core_rst_n fell", core_reset_raster_edges));
      if (core_reset_raster_edges == 5) judge_raster = 1;
    end

    // Words of the old epoch may still pass up to the 4th raster edge
    if (core_cut_pending && $realtime > core_fall_time) begin
      core_cut_edges++;
      if (core_cut_edges >= 5) begin
        core_cut_pending = 0;
        cut_batches(1);
      end
    end

    if (!raster_rst_n && $realtime > raster_fall_time) begin
      raster_reset_raster_edges++;
      if (raster_reset_raster_edges >= 5 && refetch_valid !== 1'b0)
        fail($sformatf("refetch_valid not low at raster edge %0d after raster_rst_n fell", raster_reset_raster_edges));
      if (raster_reset_raster_edges == 4) begin
        raster_deadline_armed = 1;
        raster_deadline_core_edges = 0;
      end
    end

    if (judge_raster) begin
      slot0 = refetch_data[135:0];
      slot1 = refetch_data[271:136];
      if ($isunknown(refetch_valid)) fail("refetch_valid unknown");
      if (refetch_valid === 1'b1) begin
        if ($isunknown(refetch_data)) fail("refetch_data unknown while valid");
        if (slot0[0] !== 1'b1) fail("slot 0 not valid in a valid refetch word");
        if (slot1[0] === 1'b0 && slot1 !== '0) fail($sformatf("invalid slot 1 not all zeros: %h", slot1));
        if (stalled && reset_recent > 8 && refetch_data !== held_word)
          fail("refetch_data changed while refetch_valid was high and refetch_ready low");
      end else if (stalled && reset_recent > 8) begin
        fail("refetch_valid fell before its word was taken");
      end

      if (sparse_test && sparse_slots > 0 && sparse_slots < sparse_total && refetch_ready !== 1'b1)
        sparse_ready_low++;
      if (groups_test && groups_first_word >= 0 && raster_cycle >= groups_first_word + GROUPS_LEAD
          && raster_cycle < groups_first_word + GROUPS_LEAD + groups_window && refetch_ready !== 1'b1)
        groups_ready_low++;

      if (refetch_valid === 1'b1 && refetch_ready === 1'b1) begin
        take_slot(slot0);
        if (slot1[0] === 1'b1) take_slot(slot1);
        last_transfer_raster = raster_cycle;
      end
      stalled = refetch_valid === 1'b1 && refetch_ready !== 1'b1;
      held_word = refetch_data;
    end

    ready_lfsr = ready_lfsr ^ (ready_lfsr << 13);
    ready_lfsr = ready_lfsr ^ (ready_lfsr >> 17);
    ready_lfsr = ready_lfsr ^ (ready_lfsr << 5);
    case (ready_mode)
      0: refetch_ready <= 1'b1;
      1: refetch_ready <= int'(ready_lfsr[7:0]) < ready_probability;
      // Low, or low up to a core cycle or a record that the vectors give and high from then on
      2: begin
        if (ready_release_record >= 0 && drain_record_taken === 1'b1
            && drain_record_batch === 10'(ready_release_record)) begin
          ready_mode = 0;
          refetch_ready <= 1'b1;
          returns_release_cycle = raster_cycle;
          $display("[%0t] refetch_ready high from raster cycle %0d, as the drain takes the record of batch %0d",
                   $realtime, raster_cycle, ready_release_record);
          if (returns_test) returns_release();
        end else if (ready_release > 0 && core_cycle >= ready_release) begin
          ready_mode = 0;
          refetch_ready <= 1'b1;
          $display("[%0t] refetch_ready high from core cycle %0d", $realtime, core_cycle);
        end else begin
          refetch_ready <= 1'b0;
        end
      end
      // Stall from the edge after the transfer that reaches stall_at, then go on high
      3: begin
        if (!stall_started && slots_taken >= stall_at) begin
          stall_started = 1;
          $display("[%0t] refetch_ready low for %0d raster cycles after %0d primitives", $realtime,
                   stall_left, slots_taken);
        end
        if (stall_started && stall_left > 0) begin
          refetch_ready <= 1'b0;
          stall_left--;
        end else begin
          refetch_ready <= 1'b1;
          if (stall_started) begin
            ready_mode = 0;
            $display("[%0t] stall over, a beat waited for %0d core cycles of it", $realtime, stall_blocked);
          end
        end
      end
      default: refetch_ready <= 1'b0;
    endcase
  end

  // Reset bookkeeping
  function automatic void core_reset_falls();
    core_fall_time = $realtime;
    core_reset_core_edges = 0;
    core_reset_raster_edges = 0;
    core_cut_pending = 1;
    core_cut_edges = 0;
    recover_armed = 0;
  endfunction

  function automatic void raster_reset_falls();
    raster_fall_time = $realtime;
    raster_reset_raster_edges = 0;
    raster_deadline_armed = 0;
    raster_window = 1;
    for (int l = 0; l < 4; l++) window_from[l] = header_count[l];
    recover_armed = 0;
  endfunction

  function automatic void resets_released(bit check_recovery);
    recover_armed = check_recovery;
    recover_raster_edges = 0;
    recover_core_edges = 0;
  endfunction

  // A beat was taken
  function automatic void beat_taken(logic [1087:0] data);
    logic [271:0] slot;
    beats_accepted++;
    for (int l = 0; l < 4; l++) begin
      slot = data[272*l +: 272];
      if (slot[0] && slot[2:1] == 2'd1) begin
        if (raster_window)
          $display("[%0t] lane %0d header accepted before the flush began", $realtime, l);
        header_count[l]++;
        if (phase_open) begin
          if (phase_headers[l] < PHASE_HEADERS) phase_header_cycle[l][phase_headers[l]] = core_cycle;
          phase_headers[l]++;
        end
      end
    end
  endfunction

  // Operations
  // Drive core inputs on a falling edge, so that no rising edge sees them change
  task automatic core_low_phase();
    if (!at_core_negedge) @(negedge core_clk);
    at_core_negedge = 0;
  endtask

  task automatic offer_beat(logic [1087:0] data);
    int waited;
    waited = 0;
    core_low_phase();
    export_data = data;
    export_valid = 1'b1;
    forever begin
      @(posedge core_clk);
      if (export_ready === 1'b1) break;
      waited++;
      if (waited == BEAT_WATCHDOG) begin
        fail($sformatf("beat %0d not accepted after %0d core cycles", beats_accepted, waited));
        $display("BENCH FAIL");
        $finish;
      end
    end
    beat_taken(data);
  endtask

  task automatic wait_drain();
    longint quiet;
    longint seen;
    quiet = 0;
    seen = slots_taken;
    while (drain_pending()) begin
      @(posedge core_clk);
      if (slots_taken != seen) begin
        seen = slots_taken;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet == DRAIN_WATCHDOG) begin
        $display("    waiting for %s, %0d primitives outstanding", batch_text(current), remaining);
        for (int k = 0; k < 64; k++)
          if (head[k] >= 0) $display("    head of bin %0d: %s", k, slot_text(wanted[head[k]][135:0]));
        fail($sformatf("drain watchdog: nothing received for %0d core cycles", quiet));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Resets fall and rise on falling edges of their own clock
  task automatic hold_core_reset(int cycles);
    core_rst_n = 1'b0;
    core_reset_falls();
    epoch++;
    for (int l = 0; l < 4; l++) header_count[l] = 0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Alone, the reset falls on a falling raster edge. Behind a core reset it falls
  // offset_ps later, perhaps on a rising edge, which the monitors allow for.
  task automatic hold_raster_reset(int cycles, int offset_ps);
    if (offset_ps < 0) @(negedge raster_clk);
    else #(offset_ps * 0.001);
    raster_rst_n = 1'b0;
    raster_reset_falls();
    repeat (cycles) @(posedge raster_clk);
    @(negedge raster_clk);
    raster_rst_n = 1'b1;
  endtask

  task automatic reset_start();
    core_low_phase();
    export_valid = 1'b0;
  endtask

  task automatic phase_mark(logic [1087:0] data);
    int id;
    int slowest;
    bit timed;
    longint cycles;
    longint lane_cycles [4];
    longint lane_rate [4];
    longint slots;
    longint raster_cycles;
    longint rate;
    id = int'(data[6:0]);
    if (id == MARK_SPARSE) begin
      sparse_mark(data);
      return;
    end
    if (!data[7]) begin
      phase_open = 1;
      phase_id = id;
      for (int l = 0; l < 4; l++) begin
        phase_counts[l] = int'(data[32 + 32*l +: 32]);
        phase_headers[l] = 0;
      end
      phase_open_raster = raster_cycle;
      phase_open_slots = slots_taken;
      $display("[%0t] phase %0d opens", $realtime, id);
      return;
    end

    phase_open = 0;
    slots = slots_taken - phase_open_slots;
    raster_cycles = last_transfer_raster - phase_open_raster;
    if (raster_cycles < 1) raster_cycles = 1;

    // Time each lane from the beat that takes the header of its second batch in the phase
    // to the beat that takes the header of its last. The warm-up has filled the lanes, so
    // from the second batch on a lane takes headers only as fast as it bins batches, one
    // batch for each header in between, and the marker counts that many batches' triangles.
    // The slot buffer takes the first header as soon as the warm-up has been sent.
    timed = 1;
    for (int l = 0; l < 4; l++) begin
      if (phase_headers[l] < 3 || phase_headers[l] > PHASE_HEADERS) begin
        timed = 0;
        continue;
      end
      lane_cycles[l] = phase_header_cycle[l][phase_headers[l] - 1] - phase_header_cycle[l][1];
      lane_rate[l] = longint'(phase_counts[l]) * 1000 / lane_cycles[l];
    end
    slowest = 0;
    rate = 0;
    cycles = 0;
    if (timed) begin
      for (int l = 1; l < 4; l++) if (lane_rate[l] < lane_rate[slowest]) slowest = l;
      rate = lane_rate[slowest];
      cycles = lane_cycles[slowest];
      $display("[%0t] phase %0d closes: lane %0d slowest with %0d triangles over %0d core cycles, %0d primitives over %0d raster cycles",
               $realtime, id, slowest, phase_counts[slowest], cycles, slots, raster_cycles);
      $display("phase %0d lanes: %0d, %0d, %0d and %0d triangles per 1000 core cycles", id,
               lane_rate[0], lane_rate[1], lane_rate[2], lane_rate[3]);
    end else begin
      $display("[%0t] phase %0d closes: %0d primitives over %0d raster cycles", $realtime, id, slots, raster_cycles);
    end
    if ((id == MARK_STRIP || id == MARK_LIST) && !timed)
      fail($sformatf("phase %0d: every lane must take between 3 and %0d batch headers, took %0d, %0d, %0d and %0d",
                     id, PHASE_HEADERS, phase_headers[0], phase_headers[1], phase_headers[2], phase_headers[3]));

    case (id)
      MARK_STRIP: $display("FIGURE strip_tri_per_kcycle %0d", rate);
      MARK_LIST: $display("FIGURE list_tri_per_kcycle %0d", rate);
      MARK_DRAIN: $display("FIGURE drain_prim_per_kcycle %0d", slots * 1000 / raster_cycles);
      MARK_ONE_BIN: $display("one-bin phase: strip triangles per 1000 core cycles %0d", rate);
      MARK_NO_CULL: begin
        if (timed)
          $display("no-cull phase: strip triangles per 1000 core cycles %0d, primitives per 1000 raster cycles %0d",
                   rate, slots * 1000 / raster_cycles);
        else
          $display("no-cull phase: primitives per 1000 raster cycles %0d, too few batches a lane to time the lanes",
                   slots * 1000 / raster_cycles);
      end
      MARK_TWO_ROWS: begin
        $display("two-row phase: primitives per 1000 raster cycles %0d", slots * 1000 / raster_cycles);
        if (slots * 1000 / raster_cycles < DRAIN_GOAL)
          fail($sformatf("drain of two-row runs below %0d primitives per 1000 raster cycles", DRAIN_GOAL));
      end
      default: $display("phase %0d: triangles per 1000 core cycles %0d", id, rate);
    endcase

    // Refuse a rate above what a lane can assemble: one strip triangle or U/3 list
    // triangles a core cycle
    if ((id == MARK_STRIP || id == MARK_ONE_BIN || id == MARK_NO_CULL) && rate > 1000)
      fail($sformatf("phase %0d: %0d strip triangles per 1000 core cycles, above one a cycle", id, rate));
    if (id == MARK_LIST && rate * 3 > 1000 * TRANSFORM_UNITS)
      fail($sformatf("phase %0d: %0d list triangles per 1000 core cycles, above %0d for %0d transform units",
                     id, rate, 1000 * TRANSFORM_UNITS / 3, TRANSFORM_UNITS));
  endtask

  // Main sequence
  initial begin
    logic [3:0] op;
    logic [1087:0] data;
    int stragglers;
    int first_op;
    int core_hold;
    int raster_hold;

    // Start state
    errors = 0;
    epoch = 0;
    current = 0;
    remaining = 0;
    slots_taken = 0;
    slots_dropped = 0;
    beats_accepted = 0;
    core_cycle = 0;
    raster_cycle = 0;
    last_transfer_raster = 0;
    for (int l = 0; l < 4; l++) begin
      header_count[l] = 0;
      window_from[l] = 0;
      lane_batches[l] = 0;
      lane_group[l] = 0;
      lane_group_size[l] = 0;
    end
    core_fall_time = 0.0;
    raster_fall_time = 0.0;
    at_core_negedge = 0;
    core_reset_core_edges = 0;
    core_reset_raster_edges = 0;
    core_cut_pending = 0;
    core_cut_edges = 0;
    raster_reset_raster_edges = 0;
    raster_deadline_core_edges = 0;
    raster_deadline_armed = 0;
    raster_window = 0;
    reset_recent = 0;
    recover_armed = 0;
    recover_raster_edges = 0;
    recover_core_edges = 0;
    ready_mode = 0;
    ready_probability = 256;
    ready_release = 0;
    stall_at = 0;
    stall_left = 0;
    stall_started = 0;
    stall_blocked = 0;
    power_hold = 0;
    ready_lfsr = 32'h1;
    judge_raster = 0;
    stalled = 0;
    held_word = '0;
    phase_open = 0;
    phase_id = 0;
    for (int l = 0; l < 4; l++) phase_headers[l] = 0;
    phase_open_raster = 0;
    phase_open_slots = 0;
    scan_en = 1'b0;
    scan_in = '0;
    export_valid = 1'b0;
    export_data = '0;
    refetch_ready = 1'b0;
    core_rst_n = 1'b0;
    raster_rst_n = 1'b0;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    vectors_name = test_name;
    sparse_test = test_name == "drain_sparse";
    groups_test = test_name == "drain_groups";
    probe_test = sparse_test || groups_test;
    groups_first_word = -1;
    groups_slots = 0;
    groups_first_number = 0;
    groups_last_number = 0;
    groups_next_number = 0;
    groups_after = 0;
    groups_ready_low = 0;
    sparse_marked = 0;
    sparse_slots = 0;
    sparse_lead = 0;
    sparse_ready_low = 0;
    sparse_first_raster = 0;
    sparse_last_raster = 0;
    returns_test = test_name == "drain_returns";
    returns_required = probe_test || returns_test || $test$plusargs("check_returns");
    returns_armed = 0;
    returns_in_reset = 0;
    returns_clear_allowed = 0;
    returns_last = '0;
    for (int l = 0; l < 4; l++) returns_steps[l] = 0;
    returns_clears = 0;
    returns_judged = 0;
    ready_release_record = -1;
    returns_released = 0;
    returns_target = 0;
    returns_first_offer = -1;
    returns_capture = -1;
    for (int n = 0; n < 3; n++) returns_reached[n] = -1;
    returns_word = -1;
    returns_release_cycle = -1;

    // Check what the return checks need
    if (returns_required && drain_taps_bound !== 1'b1) begin
      $display("%s needs the drain taps, which only the builds in tb/bench.mk bind", test_name);
      $display("BENCH FAIL");
      $fatal(1, "no drain taps");
    end

    // Check what either drain probe needs
    if (probe_test) begin
      if (lane_taps_bound !== 1'b1) begin
        $display("%s needs the lane taps, which only the drain probe's build binds", test_name);
        $display("BENCH FAIL");
        $fatal(1, "no lane taps");
      end
      if (!$value$plusargs("vectors=%s", vectors_name)) begin
        $display("%s needs +vectors=NAME", test_name);
        $display("BENCH FAIL");
        $fatal(1, "no vectors named");
      end
    end

    // Replay a sparse case's vectors with refetch_ready high outside their fills
    if (sparse_test) begin
      if (!$value$plusargs("drain_goal=%d", sparse_goal)) sparse_goal = DRAIN_GOAL;
      $display("drain_sparse: %s vectors, refetch_ready high but for their fills, goal %0d",
               vectors_name, sparse_goal);
    end

    // Replay a stream of full and empty groups as its vectors drive refetch_ready
    if (groups_test) begin
      if (!$value$plusargs("drain_goal=%d", groups_goal)) begin
        $display("drain_groups needs +drain_goal=N, the stream's expected figure");
        $display("BENCH FAIL");
        $fatal(1, "no expected figure");
      end
      if (!$value$plusargs("groups_window=%d", groups_window)) groups_window = GROUPS_WINDOW;
      if (groups_window < 1) begin
        $display("drain_groups needs a window of at least one raster cycle, not %0d", groups_window);
        $display("BENCH FAIL");
        $fatal(1, "no window");
      end
      $display("drain_groups: %s vectors, expected figure %0d", vectors_name, groups_goal);
    end
    load_vectors();
    open_batch(0);

    // Find the last table read of batch 0, which one group holds: the last entry of its
    // highest bin, since the drain reads the bins in ascending order
    if (returns_test) begin
      if (batch_count == 0 || batch_key[0] != 0 || triangle_of[batch_end[0] - 1] >= GROUP_SIZE) begin
        $display("%s vectors must start with batch 0 in one group", vectors_name);
        $display("BENCH FAIL");
        $fatal(1, "no directed batch");
      end
      returns_target = batch_first[0];
      for (int i = batch_first[0]; i < batch_end[0]; i++)
        if (bin_of(i) >= bin_of(returns_target)) returns_target = i;
      $display("drain_returns: batch 0's last read is %s", slot_text(wanted[returns_target][135:0]));
    end

    // Power-on reset of both sides. A leading POWER_UP line releases the raster reset
    // later than the core reset and offers the first beat from the start.
    first_op = 1;
    core_hold = 8;
    raster_hold = 0;
    if (stim[1][STIM_BITS-1 -: 4] == OP_POWER_UP) begin
      first_op = 2;
      core_hold = int'(stim[1][31:0]);
      raster_hold = int'(stim[1][63:32]);
      power_hold = 1;
      $display("power-up: core reset for %0d core cycles, raster reset for %0d core cycles",
               core_hold, raster_hold);
      if (stim[2][STIM_BITS-1 -: 4] == OP_BEAT) begin
        export_data = stim[2][1087:0];
        export_valid = 1'b1;
        $display("power-up: first beat offered from the start");
      end
    end
    core_reset_falls();
    core_cut_pending = 0;
    raster_reset_falls();
    raster_window = 0;
    fork
      begin
        repeat (core_hold) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        if (raster_hold > 0) repeat (raster_hold) @(posedge core_clk);
        else repeat (8) @(posedge raster_clk);
        @(negedge raster_clk);
        raster_rst_n = 1'b1;
      end
    join
    resets_released(1);
    if (power_hold) $display("[%0t] both resets released at core cycle %0d", $realtime, core_cycle);
    power_hold = 0;

    for (int n = first_op; n <= stim_count; n++) begin
      op = stim[n][STIM_BITS-1 -: 4];
      data = stim[n][1087:0];
      case (op)
        OP_BEAT: offer_beat(data);
        OP_IDLE: begin
          core_low_phase();
          export_valid = 1'b0;
          repeat (int'(data[31:0])) @(posedge core_clk);
        end
        OP_CORE_RESET: begin
          reset_start();
          $display("[%0t] core reset for %0d core cycles", $realtime, data[31:0]);
          hold_core_reset(int'(data[31:0]));
          resets_released(1);
          at_core_negedge = 1;
        end
        OP_RASTER_RESET: begin
          reset_start();
          $display("[%0t] raster reset for %0d raster cycles", $realtime, data[31:0]);
          hold_raster_reset(int'(data[31:0]), -1);
          resets_released(0);
        end
        OP_BOTH_RESET: begin
          reset_start();
          $display("[%0t] core reset for %0d core cycles, raster reset for %0d raster cycles %0d ps later",
                   $realtime, data[31:0], data[63:32], data[95:64]);
          fork
            hold_core_reset(int'(data[31:0]));
            hold_raster_reset(int'(data[63:32]), int'(data[95:64]));
          join
          resets_released(1);
        end
        OP_DRAIN: begin
          core_low_phase();
          export_valid = 1'b0;
          wait_drain();
          $display("[%0t] drained: %0d beats, %0d primitives received, %0d dropped by resets",
                   $realtime, beats_accepted, slots_taken, slots_dropped);
        end
        OP_MARK: phase_mark(data);
        OP_REFETCH: begin
          ready_mode = int'(data[1:0]);
          ready_probability = int'(data[15:8]);
          ready_lfsr = data[63:32] == 0 ? 32'h1 : data[63:32];
          ready_release = ready_mode == 2 ? longint'(data[95:64]) : 0;
          ready_release_record = ready_mode == 2 && data[4] ? int'(data[127:96]) : -1;
          if (ready_release_record >= 0 && drain_taps_bound !== 1'b1)
            fail("refetch_ready waits for a record of the drain, which only builds with the drain taps show");
          if (ready_mode == 3) begin
            stall_at = slots_taken + longint'(data[63:32]);
            stall_left = int'(data[95:64]);
            stall_started = 0;
            stall_blocked = 0;
          end
          // Keep only the fills with refetch_ready low, so a window can start on full queues
          if (sparse_test && ready_mode != 2) ready_mode = 0;
        end
        default: fail($sformatf("operation %0d unknown at line %0d", op, n));
      endcase
    end
    core_low_phase();
    export_valid = 1'b0;

    // Everything left must arrive, then nothing more
    ready_mode = 0;
    wait_drain();
    repeat (300) @(posedge raster_clk);
    settle();
    stragglers = 0;
    for (int b = current; b < batch_count; b++) begin
      if (batch_cut[b] || (batch_optional[b] && batch_taken[b] == 0)) continue;
      if (stragglers < 4)
        $display("    %s: %0d primitives never arrived", batch_text(b),
                 b == current ? remaining : batch_end[b] - batch_first[b] - batch_taken[b]);
      stragglers++;
    end
    if (stragglers > 0) fail($sformatf("%0d batches incomplete at the end", stragglers));

    if (test_name == "workload") $display("FIGURE transform_units %0d", TRANSFORM_UNITS);
    if (returns_required && drain_taps_bound === 1'b1) returns_verdict();
    if (sparse_test) sparse_verdict();
    if (groups_test) groups_verdict();
    $display("[%0t] %0d beats, %0d primitives received, %0d dropped by resets, %0d errors",
             $realtime, beats_accepted, slots_taken, slots_dropped, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
