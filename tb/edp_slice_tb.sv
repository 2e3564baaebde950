// Testbench of the slice

module edp_slice_tb;

  import edp_tb_pkg::*;

  // Merge width of the tiles
  localparam int MERGE_WIDTH = 4;
  localparam int SORT_BOUND = 7 * 1024 / MERGE_WIDTH + 512;

  // Interface figures
  localparam int GUARD_CYCLES = 64;
  localparam int MAX_OUTSTANDING = 40;
  localparam int WRITE_DELAY = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int STATUS_WAIT = 400;
  localparam int RING_RESTART = 8;
  localparam real RING_PERIOD_NS = 10.0;

  // Case file layout, as the model writes it
  localparam int CASE_WORDS = 1 << 18;
  localparam int TABLE_BASE = 'h10;
  localparam int TABLE_STRIDE = 'h10;
  localparam int DATA_BASE = 'h400;
  localparam int MAX_BATCHES = (DATA_BASE - TABLE_BASE) / TABLE_STRIDE;

  // Register map
  localparam int SPINE = 0;
  localparam int CAPACITY = 0;
  localparam int BATCH_SIZE = 1;
  localparam int CONTROL = 2;
  localparam int STATUS = 3;
  localparam int TILE_STATUS = 0;
  localparam int START = 1;
  localparam int CLEAR = 2;

  // Edges of the power-on reset before the outputs are judged
  localparam int POWER_ON_EDGES = 8;

  // Watchdog and error limits
  localparam int IDLE_LIMIT = 20000;
  localparam int ERROR_LIMIT = 20;

  // Clocks and resets
  real  period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ports of the slice
  logic         key_valid = 1'b0;
  logic [511:0] key_data = '0;
  logic         key_ready;
  logic         act_req_valid;
  logic [12:0]  act_req_addr;
  logic         act_rsp_valid;
  logic [511:0] act_rsp_data;
  logic         exp_wr_valid;
  logic [15:0]  exp_wr_addr;
  logic [511:0] exp_wr_data;
  logic         count_valid;
  logic [5:0]   count_expert;
  logic [8:0]   count_kept;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_ring_in = 1'b0;
  logic         scan_ring_out;

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start ring_clk out of phase with clk, as the two are asynchronous
  initial begin
    #3.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  edp_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_ready     (key_ready),
    .act_req_valid (act_req_valid),
    .act_req_addr  (act_req_addr),
    .act_rsp_valid (act_rsp_valid),
    .act_rsp_data  (act_rsp_data),
    .exp_wr_valid  (exp_wr_valid),
    .exp_wr_addr   (exp_wr_addr),
    .exp_wr_data   (exp_wr_data),
    .count_valid   (count_valid),
    .count_expert  (count_expert),
    .count_kept    (count_kept),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_ring_in  (scan_ring_in),
    .scan_ring_out (scan_ring_out)
  );

  // Activation buffer with in-order answers 1 to 32 cycles later
  int   epoch = 0;
  int   latency_min = 32;
  int   latency_max = 32;
  logic spurious = 1'b0;
  int   rsp_epoch;
  logic rsp_spurious;
  int   outstanding;

  edp_tb_activation_buffer buffer (
    .clk         (clk),
    .epoch       (epoch),
    .latency_min (latency_min),
    .latency_max (latency_max),
    .spurious    (spurious),
    .req_valid   (act_req_valid),
    .req_addr    (act_req_addr),
    .rsp_valid   (act_rsp_valid),
    .rsp_data    (act_rsp_data),
    .rsp_epoch   (rsp_epoch),
    .rsp_spurious(rsp_spurious),
    .outstanding (outstanding)
  );

  // Standalone tile, driven at its own ports by the drain parts alone
  int   tile_part = 0;
  logic tile_finished;
  int   tile_errors;

  edp_tb_tile_harness tile_harness (
    .clk       (clk),
    .rst_n     (rst_n),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .part      (tile_part),
    .finished  (tile_finished),
    .errors    (tile_errors)
  );

  // Frames inside the ring, in order
  typedef struct {
    logic [31:0] frame;
    logic [31:0] reply;
    bit          check_data;
    bit          optional;
    longint      sent;
    realtime     entered;
  } ring_entry_t;

  ring_entry_t ring_pending [$];
  logic [31:0] ring_send_queue [$];
  logic [31:0] ring_replies [$];
  realtime     ring_reply_entered [$];
  realtime     ring_reply_left [$];
  realtime     reply_entered = 0.0;
  realtime     reply_left = 0.0;

  // Run state
  string  test_name;
  string  case_folder;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint cycle_limit = 400000;
  longint progress_cycle = 0;
  int     error_count = 0;
  int     error_limit = ERROR_LIMIT;

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void fail_now(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // Case data

  logic [31:0] case_words [CASE_WORDS];
  int batch_count;

  function automatic int table_field(int batch, int field);
    return int'(case_words[TABLE_BASE + TABLE_STRIDE * batch + field]);
  endfunction

  function automatic int capacity_write(int batch);
    return table_field(batch, 0);
  endfunction

  function automatic int size_write(int batch);
    return table_field(batch, 1);
  endfunction

  function automatic int capacity_of(int batch);
    return table_field(batch, 2);
  endfunction

  function automatic int size_of(int batch);
    return table_field(batch, 3);
  endfunction

  function automatic int key_offset(int batch);
    return table_field(batch, 4);
  endfunction

  function automatic logic [31:0] kept_entry(int batch, int index);
    return case_words[table_field(batch, 5) + index];
  endfunction

  function automatic int kept_count(int batch);
    return table_field(batch, 6);
  endfunction

  function automatic int expected_count(int batch, int expert);
    return int'(case_words[table_field(batch, 7) + expert]);
  endfunction

  function automatic logic [511:0] key_beat_data(int batch, int beat);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[32 * lane +: 32] = case_words[key_offset(batch) + 16 * beat + lane];
    end
    return data;
  endfunction

  // Name the case file of a run, the drain parts reading the dropped_runs case
  function automatic string case_name(string test);
    if (test == "drain" || test == "drain_batches" || test == "tile_later_batches" || test == "tile_skip_ranks") begin
      return "dropped_runs";
    end
    return test;
  endfunction

  task automatic load_case();
    string path;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    path = {case_folder, "/", case_name(test_name), ".hex"};
    $readmemh(path, case_words);
    batch_count = int'(case_words[0]);
    if (batch_count < 1 || batch_count > MAX_BATCHES) begin
      fail_now($sformatf("case file %s is missing or has no batches", path));
    end
    note($sformatf("loaded %s, %0d batches", path, batch_count));
  endtask

  // Batches in start order, and where each stream stands in them

  int started [$];
  int key_position = 0;
  int key_beat = 0;
  int request_position = 0;
  int request_index = 0;
  int write_position = 0;
  int write_index = 0;
  int count_position = 0;
  int count_index = 0;
  int batches_written = 0;

  // Batches whose keys were all taken since the last clk reset, as each tile sorts them
  int batches_taken = 0;

  longint last_key_cycle [MAX_BATCHES];
  longint first_request_cycle [MAX_BATCHES];
  longint first_write_cycle [MAX_BATCHES];
  longint last_write_cycle [MAX_BATCHES];
  realtime last_write_time = 0.0;
  int     write_beats [MAX_BATCHES];

  initial begin
    for (int i = 0; i < MAX_BATCHES; i++) begin
      last_key_cycle[i] = 0;
      first_request_cycle[i] = 0;
      first_write_cycle[i] = 0;
      last_write_cycle[i] = 0;
      write_beats[i] = 0;
    end
  end

  // Reset releases, made on a clock edge by the clock processes
  bit   release_clk_reset = 1'b0;
  bit   release_ring_reset = 1'b0;

  // Key driver controls
  int   gap_percent = 0;
  bit   keys_enabled = 1'b1;
  bit   stray_offer = 1'b0;
  logic key_valid_real = 1'b0;

  // Answered beats of the last eight cycles
  logic         beat_live [8];
  logic [511:0] beat_data [8];

  // Reset tracking
  int           quiet_left = 0;
  int           reset_edges = 0;
  bit           reset_seen = 1'b0;
  int           ring_reset_edges = 0;
  bit           ring_reset_seen = 1'b0;

  initial begin
    for (int i = 0; i < 8; i++) begin
      beat_live[i] = 1'b0;
      beat_data[i] = '0;
    end
  end

  // Key stream

  task automatic check_keys();
    int batch;
    bit open;

    // Hold key_ready high through a batch
    // An edge that samples rst_n low may already see the outputs cleared.
    open = key_beat > 0;
    if (open && !key_ready && rst_n) begin
      fail("key_ready fell inside a batch");
    end

    // Keep key_ready low with no batch started
    if (key_ready && key_position >= started.size()) begin
      fail("key_ready is high with no batch started");
    end

    // Take the beat in hand
    if (key_valid && key_ready) begin
      progress_cycle = cycle;
      if (!key_valid_real || key_position >= started.size()) begin
        fail("the slice took a key beat with no batch started");
      end else begin
        batch = started[key_position];
        key_beat++;
        if (key_beat == size_of(batch) / 16) begin
          last_key_cycle[batch] = cycle;
          batches_taken++;
          note($sformatf("batch %0d: all %0d keys taken", batch, size_of(batch)));
          key_position++;
          key_beat = 0;
        end
      end
    end
  endtask

  // Offer the next beat, or a stray beat while no batch waits for keys
  task automatic drive_keys();
    bit offer;
    offer = keys_enabled && key_position < started.size() && $urandom_range(99, 0) >= gap_percent;
    if (offer) begin
      key_valid <= 1'b1;
      key_data <= key_beat_data(started[key_position], key_beat);
      key_valid_real <= 1'b1;
    end else if (stray_offer && key_position >= started.size()) begin
      key_valid <= 1'b1;
      key_data <= {16{32'h0BAD_F00D}};
      key_valid_real <= 1'b0;
    end else begin
      key_valid <= 1'b0;
      key_data <= '0;
      key_valid_real <= 1'b0;
    end
  endtask

  // Activation requests

  task automatic check_requests();
    int batch;
    logic [31:0] entry;
    logic [12:0] expected;

    if (outstanding > MAX_OUTSTANDING) begin
      fail($sformatf("%0d activation requests outstanding, above %0d", outstanding, MAX_OUTSTANDING));
    end
    if (!act_req_valid) begin
      return;
    end
    progress_cycle = cycle;
    if (request_position >= started.size()) begin
      fail($sformatf("activation request %h with no kept key waiting", act_req_addr));
      return;
    end
    batch = started[request_position];
    entry = kept_entry(batch, request_index / 4);
    expected = {entry[10:0], 2'(request_index % 4)};
    if (act_req_addr !== expected) begin
      fail($sformatf("batch %0d request %0d: address %h, expected %h", batch, request_index, act_req_addr, expected));
    end
    if (request_index == 0) begin
      first_request_cycle[batch] = cycle;
      if (last_key_cycle[batch] > 0) begin
        note($sformatf("batch %0d: first request %0d cycles after its last key", batch, cycle - last_key_cycle[batch]));
      end
    end
    request_index++;
    if (request_index == 4 * kept_count(batch)) begin
      request_position++;
      request_index = 0;
    end
  endtask

  // Expert buffer writes

  task automatic score_write();
    int batch;
    int beat;
    logic [31:0] entry;
    logic [15:0] expected;

    if (write_position >= started.size()) begin
      fail($sformatf("write to %h with no kept key outstanding", exp_wr_addr));
      return;
    end
    batch = started[write_position];
    entry = kept_entry(batch, write_index / 4);
    beat = write_index % 4;
    expected = {entry[29:16], 2'(beat)};
    if (exp_wr_addr !== expected) begin
      fail($sformatf("batch %0d write %0d: address %h, expected %h", batch, write_index, exp_wr_addr, expected));
    end
    if (exp_wr_data !== beat_pattern(entry[10:0], 2'(beat))) begin
      fail($sformatf("batch %0d write %0d: data is not beat %0d of token %0d", batch, write_index, beat, entry[10:0]));
    end
    if (write_index == 0) begin
      first_write_cycle[batch] = cycle;
    end
    last_write_cycle[batch] = cycle;
    write_beats[batch]++;
    write_index++;
    if (write_index == 4 * kept_count(batch)) begin
      batches_written++;
      last_write_time = $realtime;
      note($sformatf("batch %0d: all %0d beats written in %0d cycles", batch, write_beats[batch],
                     last_write_cycle[batch] - first_write_cycle[batch] + 1));
      write_position++;
      write_index = 0;
    end
  endtask

  task automatic check_writes();
    int due;
    int now;
    due = int'((cycle - longint'(WRITE_DELAY)) & 7);
    now = int'(cycle & 7);

    // Write each answered beat exactly four cycles later
    if (exp_wr_valid) begin
      progress_cycle = cycle;
      if (!beat_live[due]) begin
        fail($sformatf("write to %h with no answered beat four cycles before", exp_wr_addr));
      end else if (exp_wr_data !== beat_data[due]) begin
        fail($sformatf("write to %h does not carry the beat answered four cycles before", exp_wr_addr));
      end
      score_write();
    end else if (beat_live[due] && rst_n) begin
      fail("an answered beat was not written four cycles later");
    end
    beat_live[due] = 1'b0;

    // Record this cycle's answer unless it is stale or unasked
    beat_live[now] = act_rsp_valid && !rsp_spurious && rsp_epoch == epoch;
    beat_data[now] = act_rsp_data;
  endtask

  // Kept counts

  task automatic check_counts();
    int batch;
    if (!count_valid) begin
      if (count_index > 0 && rst_n) begin
        fail("kept counts are not in consecutive cycles");
        count_index = 0;
        count_position++;
      end
      return;
    end
    progress_cycle = cycle;
    if (count_position >= started.size()) begin
      fail($sformatf("kept count of expert %0d with no batch ranked", count_expert));
      return;
    end
    batch = started[count_position];
    if (count_expert != 6'(count_index)) begin
      fail($sformatf("batch %0d: count of expert %0d, expected expert %0d", batch, count_expert, count_index));
    end else if (int'(count_kept) != expected_count(batch, count_index)) begin
      fail($sformatf("batch %0d: expert %0d kept %0d, expected %0d", batch, count_index, count_kept,
                     expected_count(batch, count_index)));
    end
    count_index++;
    if (count_index == 64) begin
      note($sformatf("batch %0d: 64 kept counts checked", batch));
      count_index = 0;
      count_position++;
    end
  endtask

  // Reset rules of the clk domain

  task automatic check_reset_rules();
    if (quiet_left > 0 && reset_seen) begin
      if (key_ready || act_req_valid || exp_wr_valid || count_valid) begin
        fail("a control output is high during a clk reset or the 64 cycles after it");
      end
      quiet_left--;
    end
    if (reset_seen && $isunknown({key_ready, act_req_valid, exp_wr_valid, count_valid})) begin
      fail("a control output is unknown");
    end
    if (reset_seen && (act_req_valid && $isunknown(act_req_addr) || exp_wr_valid && $isunknown(exp_wr_addr)
                       || count_valid && $isunknown({count_expert, count_kept}))) begin
      fail("an address or count is unknown while valid");
    end
    if (!rst_n) begin
      quiet_left = GUARD_CYCLES;
      reset_edges++;
      if (reset_edges == POWER_ON_EDGES) begin
        reset_seen = 1'b1;
      end
    end
  endtask

  // Discard every batch in flight at a clk reset
  task automatic discard_batches();
    if (key_position < started.size() || write_position < started.size() || count_position < started.size()) begin
      note("clk reset discards the batches in flight");
    end
    key_position = started.size();
    key_beat = 0;
    batches_taken = 0;
    request_position = started.size();
    request_index = 0;
    write_position = started.size();
    write_index = 0;
    count_position = started.size();
    count_index = 0;
    for (int i = 0; i < 8; i++) begin
      beat_live[i] = 1'b0;
    end
    epoch <= epoch + 1;
  endtask

  // Stop a run that hangs
  task automatic check_watchdog();
    bit busy;
    busy = key_position < started.size() && keys_enabled || write_position < started.size()
           || count_position < started.size() || ring_pending.size() > 0;
    if (!busy) begin
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > longint'(IDLE_LIMIT)) begin
      fail_now($sformatf("watchdog: no progress for %0d cycles", IDLE_LIMIT));
    end
    if (cycle > cycle_limit) begin
      fail_now($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    end
  endtask

  // Judge the outputs once the power-on reset has acted
  always @(posedge clk) begin
    if (reset_seen) begin
      check_keys();
      check_requests();
      check_writes();
      check_counts();
    end
    check_reset_rules();
    check_watchdog();
    if (!rst_n) begin
      discard_batches();
    end
    if (release_clk_reset) begin
      rst_n <= 1'b1;
      release_clk_reset = 1'b0;
    end
    drive_keys();
    cycle <= cycle + 1;
  end

  // Register ring

  int          ring_latency = -1;
  bit          ring_frame_at_release = 1'b0;
  logic [31:0] ring_release_frame = '0;
  int          ring_release_wait = 0;
  bit          ring_release_optional = 1'b0;
  bit          ring_release_served = 1'b0;
  logic [31:0] ring_release_reply = '0;
  bit          ring_optional_served = 1'b0;
  bit          ring_was_reset = 1'b0;
  bit          ring_flooding = 1'b0;
  longint      ring_flood_until = -1;
  int          ring_flood_count = 0;
  int          capacity_register = 64;
  int          batch_size_register = 4096;

  function automatic int clamp_capacity(int value);
    if (value < 1) begin
      return 1;
    end
    if (value > 256) begin
      return 256;
    end
    return value;
  endfunction

  function automatic int clamp_batch_size(int value);
    int rounded;
    rounded = value - value % 16;
    if (rounded < 16) begin
      return 16;
    end
    if (rounded > 4096) begin
      return 4096;
    end
    return rounded;
  endfunction

  function automatic logic [31:0] frame_of(bit write, int node, int register, int data);
    return {write, 1'b0, 3'(node), 3'(register), 8'h00, 16'(data)};
  endfunction

  // Predict a frame's return in service order
  task automatic ring_expect(input logic [31:0] frame, output logic [31:0] reply, output bit check_data);
    bit write;
    int node;
    int register;
    int data;
    write = frame[31];
    node = int'(frame[29:27]);
    register = int'(frame[26:24]);
    data = int'(frame[15:0]);
    reply = frame;
    check_data = 1'b1;
    if (frame[30] || node > 4) begin
      return;
    end
    reply[30] = 1'b1;
    reply[15:0] = '0;
    if (node == SPINE) begin
      case (register)
        CAPACITY: begin
          if (write) begin
            capacity_register = clamp_capacity(data);
          end
          reply[15:0] = 16'(capacity_register);
        end
        BATCH_SIZE: begin
          if (write) begin
            batch_size_register = clamp_batch_size(data);
          end
          reply[15:0] = 16'(batch_size_register);
        end
        STATUS: begin
          check_data = 1'b0;
        end
        default: begin
        end
      endcase
    end else if (register == TILE_STATUS) begin
      check_data = 1'b0;
    end
  endtask

  task automatic check_ring_output();
    ring_entry_t entry;
    longint latency;
    if (!ring_out_valid) begin
      return;
    end
    progress_cycle = cycle;
    if (ring_was_reset) begin
      fail("ring_out_valid is high during a ring reset");
      return;
    end
    if ($isunknown(ring_out_data)) begin
      fail("a ring frame leaves with unknown bits");
    end
    if (ring_pending.size() == 0) begin
      fail($sformatf("ring frame %h left that was not sent, or was dropped", ring_out_data));
      return;
    end
    entry = ring_pending.pop_front();
    if (entry.optional) begin
      ring_optional_served = 1'b1;
    end
    latency = ring_cycle - entry.sent;
    if (ring_latency < 0) begin
      ring_latency = int'(latency);
      note($sformatf("ring latency %0d ring_clk cycles", ring_latency));
    end else if (latency != longint'(ring_latency)) begin
      fail($sformatf("ring frame %h took %0d cycles, not %0d", entry.frame, latency, ring_latency));
    end
    if (ring_out_data[31:16] !== entry.reply[31:16]) begin
      fail($sformatf("ring frame %h returned as %h, expected %h", entry.frame, ring_out_data, entry.reply));
    end else if (entry.check_data && ring_out_data[15:0] !== entry.reply[15:0]) begin
      fail($sformatf("ring frame %h returned as %h, expected %h", entry.frame, ring_out_data, entry.reply));
    end
    ring_replies.push_back(ring_out_data);
    ring_reply_entered.push_back(entry.entered);
    ring_reply_left.push_back($realtime);
  endtask

  task automatic drive_ring();
    ring_entry_t entry;
    logic [31:0] frame;
    logic [31:0] reply;
    bit check_data;

    // Send a frame that the ring must lose, numbered in its DATA field
    if (ring_flooding || ring_cycle <= ring_flood_until) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame_of(1'b0, 5, 0, 16'hF000 | 16'(ring_flood_count));
      ring_flood_count++;
    end else if (ring_frame_at_release && ring_release_wait > 0) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
      ring_release_wait--;
    end else if (ring_frame_at_release) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_release_frame;
      ring_frame_at_release = 1'b0;
      if (ring_release_optional) begin
        entry.frame = ring_release_frame;
        entry.reply = ring_release_reply;
        entry.check_data = 1'b1;
        entry.optional = 1'b1;
        entry.sent = ring_cycle + 1;
        entry.entered = $realtime;
        ring_pending.push_back(entry);
      end else if (ring_release_served) begin
        ring_expect(ring_release_frame, reply, check_data);
        entry.frame = ring_release_frame;
        entry.reply = reply;
        entry.check_data = check_data;
        entry.optional = 1'b0;
        entry.sent = ring_cycle + 1;
        entry.entered = $realtime;
        ring_pending.push_back(entry);
      end
    end else if (ring_rst_n && ring_send_queue.size() > 0) begin
      frame = ring_send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= frame;
      ring_expect(frame, reply, check_data);
      entry.frame = frame;
      entry.reply = reply;
      entry.check_data = check_data;
      entry.optional = 1'b0;
      entry.sent = ring_cycle + 1;
      entry.entered = $realtime;
      ring_pending.push_back(entry);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  endtask

  always @(posedge ring_clk) begin
    if (ring_reset_seen) begin
      check_ring_output();
    end
    ring_was_reset = !ring_rst_n;
    if (!ring_rst_n) begin
      ring_pending.delete();
      capacity_register = 64;
      batch_size_register = 4096;
      ring_reset_edges++;
      if (ring_reset_edges == POWER_ON_EDGES) begin
        ring_reset_seen = 1'b1;
      end
    end else if (ring_reset_seen && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
    end
    if (release_ring_reset) begin
      ring_rst_n <= 1'b1;
      release_ring_reset = 1'b0;
    end
    drive_ring();
    ring_cycle <= ring_cycle + 1;
  end

  // Sequence helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic ring_send(logic [31:0] frame);
    ring_send_queue.push_back(frame);
  endtask

  task automatic ring_receive(output logic [31:0] reply);
    while (ring_replies.size() == 0) begin
      @(posedge ring_clk);
    end
    reply = ring_replies.pop_front();
    reply_entered = ring_reply_entered.pop_front();
    reply_left = ring_reply_left.pop_front();
  endtask

  task automatic ring_write(int node, int register, int data);
    logic [31:0] reply;
    ring_send(frame_of(1'b1, node, register, data));
    ring_receive(reply);
  endtask

  task automatic ring_read(int node, int register, output logic [15:0] value);
    logic [31:0] reply;
    ring_send(frame_of(1'b0, node, register, 0));
    ring_receive(reply);
    value = reply[15:0];
  endtask

  // Start a batch with its CAPACITY and BATCH_SIZE
  task automatic start_batch(int batch, bit taken = 1'b1, int control = START);
    logic [31:0] reply;
    ring_send(frame_of(1'b1, SPINE, CAPACITY, capacity_write(batch)));
    ring_send(frame_of(1'b1, SPINE, BATCH_SIZE, size_write(batch)));
    if (taken) begin
      started.push_back(batch);
    end
    ring_send(frame_of(1'b1, SPINE, CONTROL, control));
    repeat (3) ring_receive(reply);
    if (taken) begin
      note($sformatf("batch %0d: started, CAPACITY %0d, BATCH_SIZE %0d, %0d kept keys", batch,
                     capacity_of(batch), size_of(batch), kept_count(batch)));
    end else begin
      note($sformatf("batch %0d: START sent to a full queue", batch));
    end
  endtask

  function automatic int queued_batches();
    return started.size() - count_position;
  endfunction

  task automatic wait_done();
    while (key_position < started.size() || request_position < started.size()
           || write_position < started.size() || count_position < started.size()) begin
      @(posedge clk);
    end
  endtask

  // Run batches with at most four descriptors queued
  task automatic run_batches(int first, int last);
    for (int batch = first; batch <= last; batch++) begin
      while (queued_batches() >= QUEUE_DEPTH) begin
        @(posedge clk);
      end
      start_batch(batch);
    end
    wait_done();
  endtask

  task automatic check_status(int free, int lost, int busy, int done);
    logic [15:0] status;
    wait_cycles(STATUS_WAIT);
    ring_read(SPINE, STATUS, status);
    note($sformatf("STATUS %h: FREE %0d, START_LOST %0d, BUSY %0d, DONE_COUNT %0d", status, status[2:0],
                   status[3], status[4], status[15:8]));
    if (int'(status[2:0]) != free) begin
      fail($sformatf("STATUS FREE is %0d, expected %0d", status[2:0], free));
    end
    if (int'(status[3]) != lost) begin
      fail($sformatf("STATUS START_LOST is %0d, expected %0d", status[3], lost));
    end
    if (int'(status[4]) != busy) begin
      fail($sformatf("STATUS BUSY is %0d, expected %0d", status[4], busy));
    end
    if (status[7:5] != 3'b000) begin
      fail("STATUS reserved bits are not 0");
    end
    if (done >= 0 && status[15:8] != 8'(done)) begin
      fail($sformatf("STATUS DONE_COUNT is %0d, expected %0d", status[15:8], done % 256));
    end
  endtask

  function automatic int sort_cycles(int batch);
    return int'(first_request_cycle[batch] - last_key_cycle[batch]);
  endfunction

  function automatic int write_rate(int batch);
    longint span;
    span = last_write_cycle[batch] - first_write_cycle[batch] + 1;
    return int'(longint'(write_beats[batch]) * 1000 / span);
  endfunction

  // Assert the clk reset between edges and release it on an edge
  task automatic clk_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges - 1) @(negedge clk);
    release_clk_reset = 1'b1;
    @(posedge clk);
    @(negedge clk);
    note($sformatf("clk reset released after %0d edges", edges));
  endtask

  // Reset the ring and send one frame that enters in the given cycle after the release
  // A frame in cycle 1 is dropped and one in cycle 8 or later is served. One in cycles 2 to 7
  // may be either, so its entry is optional.
  task automatic ring_reset(int edges, logic [31:0] frame_at_release, int enter_cycle = 1,
                            logic [31:0] reply = '0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (edges - 1) @(negedge ring_clk);
    ring_release_frame = frame_at_release;
    ring_release_wait = enter_cycle - 1;
    ring_release_optional = enter_cycle > 1 && enter_cycle < RING_RESTART;
    ring_release_served = enter_cycle >= RING_RESTART;
    ring_release_reply = reply;
    ring_optional_served = 1'b0;
    ring_frame_at_release = 1'b1;
    release_ring_reset = 1'b1;
    @(posedge ring_clk);
    ring_replies.delete();
    ring_reply_entered.delete();
    ring_reply_left.delete();
    note($sformatf("ring reset released after %0d edges, a frame enters in cycle %0d", edges, enter_cycle));
  endtask

  // Write CAPACITY in each cycle of the ring guard window and note which writes are served
  task automatic sweep_ring_guard();
    logic [31:0] frame;
    logic [31:0] reply;
    logic [15:0] value;
    int edges;
    int enter;
    bit served;
    note("ring guard: one CAPACITY write entering in cycle 1 to 8 after a ring reset of 1 or 3 edges");
    for (int index = 0; index < 2 * RING_RESTART; index++) begin
      edges = index < RING_RESTART ? 1 : 3;
      enter = index % RING_RESTART + 1;
      frame = frame_of(1'b1, SPINE, CAPACITY, 100 + enter);
      reply = frame | 32'h4000_0000;
      ring_reset(edges, frame, enter, reply);
      wait_ring_cycles(40);
      served = ring_optional_served;
      ring_replies.delete();
      ring_reply_entered.delete();
      ring_reply_left.delete();
      if (ring_pending.size() > 0 && !ring_pending[0].optional) begin
        fail($sformatf("the write entering in cycle %0d after the ring reset never returned", enter));
      end else if (ring_pending.size() == 0 && enter >= RING_RESTART) begin
        served = 1'b1;
      end
      ring_pending.delete();
      if (served && enter < RING_RESTART) begin
        fail($sformatf("the write entering in cycle %0d after the ring reset was served before the guard ended", enter));
      end

      // Expect the write to have acted only if it was served
      capacity_register = served || enter >= RING_RESTART ? 100 + enter : 64;
      ring_read(SPINE, CAPACITY, value);
      note($sformatf("ring guard: reset of %0d edges, write entering in cycle %0d %s, CAPACITY reads %0d", edges,
                     enter, served ? "served" : "dropped", value));
    end
  endtask

  // Fill the ring with frames entering in consecutive cycles right up to a ring reset of the given edges,
  // and go on sending through the reset and the seven edges after it
  // Every frame inside the ring at the reset, or taken at edges 1 to 7, is lost, so none may leave.
  // Frames for NODE 5 pass every node unchanged and carry their number in DATA.
  task automatic flood_ring_reset(int edges);
    logic [31:0] reply;
    while (ring_pending.size() > 0 || ring_send_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    ring_flood_count = 0;
    for (int i = 0; i < 2 * ring_latency; i++) begin
      ring_send(frame_of(1'b0, 5, 0, 16'hE000 | 16'(i)));
    end
    while (ring_send_queue.size() > 0) begin
      @(posedge ring_clk);
    end

    // Assert the reset in the cycle after the last queued frame and flood the ring from then on
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_flooding = 1'b1;
    repeat (edges - 1) @(negedge ring_clk);
    ring_flood_until = ring_cycle + longint'(RING_RESTART) - 2;
    ring_flooding = 1'b0;
    release_ring_reset = 1'b1;
    @(posedge ring_clk);
    ring_replies.delete();
    ring_reply_entered.delete();
    ring_reply_left.delete();

    // Follow the lost frames with reads that enter from edge 8 and must be served
    ring_send(frame_of(1'b0, SPINE, CAPACITY, 0));
    ring_send(frame_of(1'b0, SPINE, BATCH_SIZE, 0));
    ring_send(frame_of(1'b0, 4, TILE_STATUS, 0));
    ring_send(frame_of(1'b0, 5, 0, 16'hD000));
    repeat (4) ring_receive(reply);
    wait_ring_cycles(2 * ring_latency);
    ring_flood_until = -1;
    note($sformatf("ring reset low for %s in a full ring: no frame left from inside it or from the %0d sent during it and at edges 1 to %0d, and the reads from edge %0d were served",
                   edges == 1 ? "one edge" : $sformatf("%0d edges", edges), ring_flood_count, RING_RESTART - 1, RING_RESTART));
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(POWER_ON_EDGES + 2);
    @(negedge ring_clk);
    release_ring_reset = 1'b1;
    @(negedge clk);
    release_clk_reset = 1'b1;
    wait_cycles(GUARD_CYCLES + 8);
    wait_ring_cycles(RING_RESTART + 2);
    note("resets released");
  endtask

  // Runs

  task automatic run_workload();
    longint first;
    longint last;
    longint beats;
    int rate;
    note("workload: four batches back to back, read latency 32");
    for (int batch = 0; batch < 4; batch++) begin
      start_batch(batch);
    end
    wait_done();

    // Count the beats from the second batch's first write to the third's last
    first = first_write_cycle[1];
    last = last_write_cycle[2];
    beats = longint'(write_beats[1]) + longint'(write_beats[2]);
    rate = int'(beats * 1000 / (last - first + 1));
    note($sformatf("%0d beats written in cycles %0d to %0d", beats, first, last));
    $display("FIGURE row_beats_per_kcycle %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("write rate %0d per 1,000 cycles, below 1,000", rate));
    end
    check_status(4, 0, 0, 4);
  endtask

  task automatic run_sort_time();
    int cycles;
    int longest;
    note($sformatf("sort time on an idle slice, merge width %0d, bound %0d cycles", MERGE_WIDTH, SORT_BOUND));
    $display("FIGURE merge_width %0d", MERGE_WIDTH);
    longest = 0;
    for (int batch = 0; batch < batch_count; batch++) begin
      start_batch(batch);
      wait_done();
      cycles = sort_cycles(batch);
      note($sformatf("batch %0d: BATCH_SIZE %0d sorted in %0d cycles", batch, size_of(batch), cycles));
      if (size_of(batch) == 4096 && cycles > longest) begin
        longest = cycles;
      end
      if (cycles > SORT_BOUND) begin
        fail($sformatf("batch %0d: sort took %0d cycles, above %0d", batch, cycles, SORT_BOUND));
      end
      wait_cycles(200);
    end

    // Report the longest sort of 4,096 keys
    $display("FIGURE sort_cycles %0d", longest);
    check_status(4, 0, 0, batch_count);
  endtask

  task automatic run_reset_ring();
    logic [15:0] value;
    note("ring reset in mid-traffic after three starts");
    latency_min = 1;
    latency_max = 32;
    gap_percent = 80;
    for (int batch = 0; batch < 3; batch++) begin
      start_batch(batch);
    end
    if (key_position != 0) begin
      fail("the first batch took its keys before the ring reset");
    end

    // Leave frames inside the ring, then reset it
    ring_send(frame_of(1'b0, SPINE, CAPACITY, 0));
    ring_send(frame_of(1'b1, SPINE, BATCH_SIZE, 512));
    ring_send(frame_of(1'b0, 4, TILE_STATUS, 0));
    wait_ring_cycles(3);
    ring_reset(3, frame_of(1'b0, SPINE, BATCH_SIZE, 0));

    // Offer a key beat in every cycle for a while after the release
    gap_percent = 0;
    wait_cycles(20);
    gap_percent = 80;

    // Send the next frame in the eighth cycle after the release
    repeat (RING_RESTART - 1) @(negedge ring_clk);
    ring_read(SPINE, CAPACITY, value);
    ring_read(SPINE, BATCH_SIZE, value);
    note("CAPACITY and BATCH_SIZE read back at their reset values");
    wait_done();

    // Offer stray beats to catch a batch that nobody started
    stray_offer = 1'b1;
    wait_cycles(3000);
    stray_offer = 1'b0;
    check_status(4, 0, 0, 3);
    start_batch(3);
    wait_done();
    check_status(4, 0, 0, 4);
    sweep_ring_guard();

    // Reset the ring while it is full of frames
    note("ring resets of 1, 2 and 3 edges with frames entering in every cycle before, during and after them");
    for (int edges = 1; edges <= 3; edges++) begin
      flood_ring_reset(edges);
    end
  endtask

  task automatic run_reset_clk();
    logic [15:0] value;
    latency_min = 32;
    latency_max = 32;

    // Reset in mid-gather and mid-intake after three starts
    note("clk reset in mid-gather and mid-intake after three starts");
    start_batch(0);
    while (write_beats[0] < 2000) begin
      @(posedge clk);
    end
    gap_percent = 80;
    start_batch(1);
    start_batch(2);
    while (key_position < 1 || key_position == 1 && key_beat < 40) begin
      @(posedge clk);
    end
    if (key_position != 1) begin
      fail("the second batch took its keys before the reset");
    end
    stray_offer = 1'b1;
    clk_reset(20);
    ring_read(SPINE, STATUS, value);
    wait_cycles(3000);
    check_status(4, 0, 0, -1);

    // Pulse the reset for one edge at full request rate after five starts
    note("one-edge clk reset at full request rate after five starts");
    stray_offer = 1'b0;
    gap_percent = 0;
    start_batch(3);
    start_batch(4);
    while (write_beats[3] < 1000) begin
      @(posedge clk);
    end
    for (int wait_count = 0; outstanding < 30; wait_count++) begin
      if (wait_count == 2000) begin
        fail_now("the gather never reached 30 requests outstanding at read latency 32");
      end
      @(posedge clk);
    end
    note($sformatf("%0d requests outstanding at the pulse", outstanding));
    stray_offer = 1'b1;
    clk_reset(1);

    // Start a 16-key batch as soon as the guard allows
    wait_cycles(GUARD_CYCLES);
    start_batch(5);
    wait_done();
    wait_cycles(2000);
    check_status(4, 0, 0, -1);

    // Send a START while the clk domain is in reset
    note("START while the clk domain is in reset");
    @(negedge clk);
    rst_n = 1'b0;
    ring_write(SPINE, CONTROL, START);
    wait_ring_cycles(20);
    @(negedge clk);
    release_clk_reset = 1'b1;
    ring_read(SPINE, STATUS, value);
    wait_cycles(3000);
    check_status(4, 0, 0, -1);

    // Serve a START inside the 64-cycle guard, where either outcome is allowed
    // The batch is listed as started while FREE is unknown, so only the
    // guard checks judge key_ready until STATUS tells.
    note("START served inside the guard after a clk reset");
    stray_offer = 1'b0;
    ring_write(SPINE, CAPACITY, capacity_write(6));
    ring_write(SPINE, BATCH_SIZE, size_write(6));
    keys_enabled = 1'b0;
    clk_reset(4);
    started.push_back(6);
    ring_write(SPINE, CONTROL, START);
    wait_cycles(STATUS_WAIT);
    ring_read(SPINE, STATUS, value);
    if (value[2:0] == 3'd3) begin
      note("the START inside the guard was taken");
    end else if (value[2:0] == 3'd4) begin
      note("the START inside the guard was lost");
      void'(started.pop_back());
      keys_enabled = 1'b1;
      start_batch(6);
    end else begin
      fail($sformatf("STATUS FREE is %0d after one START", value[2:0]));
    end
    keys_enabled = 1'b1;
    wait_done();
    check_status(4, 0, 0, -1);
  endtask

  task automatic run_descriptors();
    latency_min = 1;
    latency_max = 32;

    // Queue four batches of different CAPACITY and BATCH_SIZE
    note("four batches of different CAPACITY and BATCH_SIZE back to back");
    for (int batch = 0; batch < 4; batch++) begin
      start_batch(batch);
    end
    wait_done();
    check_status(4, 0, 0, 4);

    // Fill the queue without keys, then lose a fifth START
    note("five STARTs with no keys");
    keys_enabled = 1'b0;
    for (int batch = 4; batch < 8; batch++) begin
      start_batch(batch);
    end
    start_batch(8, 1'b0);
    check_status(0, 1, 1, 4);
    if (!key_ready) begin
      fail("key_ready is low with four descriptors waiting");
    end
    ring_write(SPINE, CONTROL, CLEAR);
    check_status(0, 0, 1, 4);
    ring_write(SPINE, CONTROL, CLEAR | START);
    check_status(0, 1, 1, 4);

    // Send the keys of the four queued batches, START_LOST staying set
    keys_enabled = 1'b1;
    wait_done();
    stray_offer = 1'b1;
    wait_cycles(2000);
    stray_offer = 1'b0;
    check_status(4, 1, 0, 8);

    // Clear START_LOST and start in one write
    note("CLEAR and START in one write with room in the queue");
    start_batch(8, 1'b1, CLEAR | START);
    wait_done();
    check_status(4, 0, 0, 9);
  endtask

  task automatic run_run_fetch();
    latency_min = 1;
    latency_max = 32;
    gap_percent = 20;
    note("run fetch cases and random batches");
    run_batches(0, batch_count - 1);
    check_status(4, 0, 0, batch_count);
  endtask

  task automatic run_hot_expert();
    int rate;
    latency_min = 32;
    latency_max = 32;
    note("hot experts, read latency 32");
    run_batches(0, batch_count - 1);
    // Hold the three throughput batches to one beat per cycle
    // The last two keep few keys, so their rate may follow the sort.
    for (int batch = 0; batch < 3; batch++) begin
      rate = write_rate(batch);
      note($sformatf("batch %0d: CAPACITY %0d, %0d beats at %0d per 1,000 cycles", batch, capacity_of(batch),
                     write_beats[batch], rate));
      if (rate < 1000) begin
        fail($sformatf("batch %0d: write rate %0d per 1,000 cycles, below 1,000", batch, rate));
      end
    end
    check_status(4, 0, 0, batch_count);
  endtask

  // Batches of the corners case, in the model's order
  localparam int CORNER_BATCHES = 7;
  localparam int CORNER_BLOCK_END_BATCHES = 8;
  localparam int CORNER_PARTIAL_BLOCK_BATCHES = 3;

  task automatic run_corners();
    int first;
    latency_min = 1;
    latency_max = 32;
    gap_percent = 40;
    if (batch_count != CORNER_BATCHES + CORNER_BLOCK_END_BATCHES + CORNER_PARTIAL_BLOCK_BATCHES) begin
      fail_now($sformatf("corners needs %0d batches, the case has %0d",
                         CORNER_BATCHES + CORNER_BLOCK_END_BATCHES + CORNER_PARTIAL_BLOCK_BATCHES, batch_count));
    end

    // Answer reads that were never made
    note("read data with no request outstanding");
    spurious = 1'b1;
    wait_cycles(200);
    spurious = 1'b0;
    wait_cycles(10);

    note("CAPACITY 1 and 256, one expert, key gaps, read latency 1 to 32");
    run_batches(0, CORNER_BATCHES - 1);

    // Run each batch alone, so that every tile sorts it into the same SRAM each time
    // A tile keeps the first CAPACITY keys of a run that fills rows 0 to 51, leaves out the rest
    // and jumps to row 52, whose keys must all be written.
    first = CORNER_BATCHES;
    note("dropped runs that end at row 51, the last row of a block, each batch alone, CAPACITY 4 to 11");
    for (int batch = first; batch < first + CORNER_BLOCK_END_BATCHES; batch++) begin
      start_batch(batch);
      wait_done();
    end

    // Run three shares of 162 rows back to back, so that the tiles sort them into different SRAMs
    // A tile leaves out rows 4 to 159 and must still read rows 160 and 161, two rows into block 40.
    first = CORNER_BATCHES + CORNER_BLOCK_END_BATCHES;
    note("shares of 162 rows whose last two rows follow a dropped run, three batches back to back");
    start_batches_together(first, first + CORNER_PARTIAL_BLOCK_BATCHES - 1);
    wait_done();
    spurious = 1'b1;
    wait_cycles(200);
    spurious = 1'b0;
    wait_cycles(10);
    check_status(4, 0, 0, batch_count);
  endtask

  task automatic run_registers();
    logic [31:0] reply;
    logic [31:0] replies [64];
    logic [15:0] value;
    bit sorting [4];
    bit busy_seen;
    int capacity_values [9] = '{0, 1, 2, 255, 256, 257, 300, 511, 80};
    int size_values [14] = '{0, 8, 15, 16, 31, 32, 1000, 4095, 4096, 4097, 4111, 4112, 8191, 2048};

    // Read every register of every node in one burst
    note("read every register of every node, one frame per cycle");
    for (int node = 0; node < 8; node++) begin
      for (int register = 0; register < 8; register++) begin
        ring_send(frame_of(1'b0, node, register, 0));
      end
    end
    for (int i = 0; i < 64; i++) begin
      ring_receive(replies[i]);
    end
    if (replies[STATUS][15:0] != 16'h0004) begin
      fail($sformatf("STATUS after reset is %h, expected FREE 4 and nothing else", replies[STATUS][15:0]));
    end
    for (int tile = 1; tile <= 4; tile++) begin
      value = replies[8 * tile][15:0];
      if (value[1:0] != 2'b00 || value[15:8] != 8'h00) begin
        fail($sformatf("TILE_STATUS of tile %0d after reset is %h", tile - 1, value));
      end
    end

    // Clamp CAPACITY and BATCH_SIZE
    note("CAPACITY and BATCH_SIZE clamps");
    foreach (capacity_values[i]) begin
      ring_write(SPINE, CAPACITY, capacity_values[i]);
      ring_read(SPINE, CAPACITY, value);
    end
    foreach (size_values[i]) begin
      ring_write(SPINE, BATCH_SIZE, size_values[i]);
      ring_read(SPINE, BATCH_SIZE, value);
    end

    // Write read-only and unused registers
    note("writes to read-only and unused registers");
    for (int register = 2; register < 8; register++) begin
      if (register != CONTROL) begin
        ring_write(SPINE, register, 'hFFE0);
      end
    end
    ring_write(SPINE, CONTROL, 0);
    for (int node = 1; node <= 4; node++) begin
      for (int register = 0; register < 8; register++) begin
        ring_write(node, register, 'hFFFF);
      end
    end
    check_status(4, 0, 0, 0);
    for (int node = 0; node < 8; node++) begin
      for (int register = 0; register < 8; register++) begin
        ring_send(frame_of(1'b0, node, register, 0));
      end
    end
    for (int i = 0; i < 64; i++) begin
      ring_receive(replies[i]);
    end
    for (int tile = 1; tile <= 4; tile++) begin
      value = replies[8 * tile][15:0];
      if (value[1:0] != 2'b00 || value[15:8] != 8'h00) begin
        fail($sformatf("TILE_STATUS of tile %0d changed by a write: %h", tile - 1, value));
      end
    end

    // Pass frames with DONE set and frames for NODE 5 to 7
    note("frames with DONE set and frames for NODE 5 to 7 pass unchanged");
    for (int node = 0; node < 8; node++) begin
      for (int register = 0; register < 4; register++) begin
        ring_send(frame_of(1'b1, node, register, 'h0007) | 32'h4000_0000);
        ring_send(frame_of(1'b0, node, register, 'h1234) | 32'h4000_0000);
      end
    end
    for (int node = 5; node < 8; node++) begin
      for (int register = 0; register < 8; register++) begin
        ring_send(frame_of(1'b1, node, register, 'h0003));
        ring_send(frame_of(1'b0, node, register, 'h00A5));
      end
    end
    for (int node = 5; node < 8; node++) begin
      ring_send(frame_of(1'b1, node, CONTROL, START));
    end
    repeat (64 + 48 + 3) ring_receive(reply);
    ring_read(SPINE, CAPACITY, value);
    ring_read(SPINE, BATCH_SIZE, value);
    check_status(4, 0, 0, 0);
    stray_offer = 1'b1;
    wait_cycles(1000);
    stray_offer = 1'b0;

    // Watch STATUS and TILE_STATUS while a batch sorts
    note("STATUS and TILE_STATUS while a batch of 4,096 keys sorts");
    for (int tile = 0; tile < 4; tile++) begin
      sorting[tile] = 1'b0;
    end
    busy_seen = 1'b0;
    start_batch(0);
    while (request_position == 0 && request_index == 0) begin
      for (int tile = 0; tile < 4; tile++) begin
        ring_send(frame_of(1'b0, tile + 1, TILE_STATUS, 0));
      end
      ring_send(frame_of(1'b0, SPINE, STATUS, 0));
      for (int tile = 0; tile < 4; tile++) begin
        ring_receive(reply);
        if (reply[0]) begin
          sorting[tile] = 1'b1;
        end
      end
      ring_receive(reply);
      if (reply[4] && reply[2:0] == 3'd3) begin
        busy_seen = 1'b1;
      end
    end
    for (int tile = 0; tile < 4; tile++) begin
      if (!sorting[tile]) begin
        fail($sformatf("TILE_STATUS of tile %0d never showed SORTING", tile));
      end
    end
    if (!busy_seen) begin
      fail("STATUS never showed BUSY with FREE 3 while the batch ran");
    end
    wait_done();
    start_batch(1);
    wait_done();
    wait_cycles(STATUS_WAIT);
    for (int tile = 0; tile < 4; tile++) begin
      ring_read(tile + 1, TILE_STATUS, value);
      note($sformatf("TILE_STATUS of tile %0d: %h", tile, value));
      if (value[1:0] != 2'b00 || value[15:8] != 8'd2) begin
        fail($sformatf("TILE_STATUS of tile %0d is %h, expected idle with 2 batches sorted", tile, value));
      end
    end
    check_status(4, 0, 0, 2);
    measure_status_age();

    // Count past 128 batches and then past 256, where DONE_COUNT and the tiles' counts wrap
    note("DONE_COUNT and the tiles' batch counts up to 200 and past 256 with 16-key batches");
    repeat_batch(1, 200);
    check_status(4, 0, 0, 200);
    check_tiles_idle();
    repeat_batch(1, 260);
    check_status(4, 0, 0, 260);
  endtask

  // Start one batch again and again with START alone until the given number have run
  task automatic repeat_batch(int batch, int total);
    logic [31:0] reply;
    int sent;
    sent = 0;
    while (started.size() < total) begin
      while (queued_batches() >= QUEUE_DEPTH) begin
        @(posedge clk);
      end
      started.push_back(batch);
      ring_send(frame_of(1'b1, SPINE, CONTROL, START));
      sent++;

      // Let the START reach the slice before judging the queue again
      wait_ring_cycles(4);
    end
    repeat (sent) ring_receive(reply);
    wait_done();
    note($sformatf("%0d batches started in all", started.size()));
  endtask

  // Measure when a batch's end shows in STATUS
  // DONE_COUNT changes in the clk domain after the batch's last write. Reads entering one per
  // ring_clk cycle around it show when the sample crosses. The interface bounds the age of a
  // sample, 64 clk cycles plus the three ring_clk cycles of the crossing, but not its phase, so
  // the run checks the bound and reports the rest.
  task automatic measure_status_age();
    realtime age_limit;
    logic [31:0] reply;
    logic [7:0] done_before;
    realtime last_old;
    realtime first_new;
    realtime latest_old = -1.0e9;
    realtime earliest_new = 1.0e9;
    realtime latest_new = -1.0e9;
    note("STATUS sample age: DONE_COUNT against the last write of a 16-key batch");
    age_limit = 64.0 * period_ns + 3.0 * RING_PERIOD_NS;
    for (int trial = 0; trial < 8; trial++) begin
      done_before = 8'(2 + trial);

      // Start the batch and read STATUS in every ring_clk cycle behind the START
      ring_send(frame_of(1'b1, SPINE, CAPACITY, capacity_write(1)));
      ring_send(frame_of(1'b1, SPINE, BATCH_SIZE, size_write(1)));
      ring_send(frame_of(1'b1, SPINE, CONTROL, START));
      started.push_back(1);
      repeat (64) ring_send(frame_of(1'b0, SPINE, STATUS, 0));
      repeat (3) ring_receive(reply);
      last_old = -1.0;
      first_new = -1.0;
      for (int i = 0; i < 64; i++) begin
        ring_receive(reply);
        if (reply[15:8] == done_before) begin
          last_old = reply_entered;
        end else if (first_new < 0.0) begin
          first_new = reply_entered;
        end
      end
      wait_done();
      if (first_new < 0.0 || last_old < 0.0) begin
        fail($sformatf("STATUS never showed DONE_COUNT move from %0d within 64 reads", done_before));
        continue;
      end
      note($sformatf("STATUS sample age: old DONE_COUNT until %0.1f ns after the last write, new from %0.1f ns",
                     last_old - last_write_time, first_new - last_write_time));
      if (last_old - last_write_time > age_limit) begin
        fail($sformatf("STATUS showed a DONE_COUNT older than %0.1f ns", age_limit));
      end
      latest_old = last_old - last_write_time > latest_old ? last_old - last_write_time : latest_old;
      earliest_new = first_new - last_write_time < earliest_new ? first_new - last_write_time : earliest_new;
      latest_new = first_new - last_write_time > latest_new ? first_new - last_write_time : latest_new;
    end
    note($sformatf("STATUS sample age: old value seen up to %0.1f ns after the last write, new value from %0.1f to %0.1f ns",
                   latest_old, earliest_new, latest_new));
    check_status(4, 0, 0, 10);
  endtask

  task automatic run_pad_keys();
    latency_min = 1;
    latency_max = 32;
    gap_percent = 10;
    note("keys equal to the pad word, and equal keys");
    run_batches(0, batch_count - 1);
    check_status(4, 0, 0, batch_count);
  endtask

  // Runs of dropped keys where whole tile shares of one expert meet

  // Layouts of the dropped_runs case, four batches each, in the model's order. The case holds
  // the first seven before the drain draws and case f after them.
  localparam int DROPPED_LAYOUTS = 8;
  localparam int EARLY_LAYOUTS = 7;
  localparam int DROPPED_BATCHES = 4;

  // Draws of the drain part, three batches each, which follow the layouts in the case
  localparam int DRAIN_DRAWS = 8;
  localparam int DRAIN_BATCHES = 3;
  localparam int DRAIN_FIRST = EARLY_LAYOUTS * DROPPED_BATCHES;
  localparam int DRAIN_STALL = 3000;

  // Batches of case f, which follow the drain draws in the case
  localparam int SRAM_FIRST = DRAIN_FIRST + DRAIN_DRAWS * DRAIN_BATCHES;
  localparam int DROPPED_CASE_BATCHES = SRAM_FIRST + DROPPED_BATCHES;

  // Write-free stretches between writes, for the report of dropped_runs
  longint gap_first [$];
  longint gap_length [$];
  longint previous_write = -1;
  bit     track_gaps = 1'b0;

  always @(posedge clk) begin
    if (track_gaps && exp_wr_valid) begin
      if (previous_write >= 0 && cycle - previous_write > 1) begin
        gap_first.push_back(previous_write + 1);
        gap_length.push_back(cycle - previous_write - 1);
      end
      previous_write = cycle;
    end
  end

  // Stop a run whose case lacks the layouts or the drain draws
  task automatic check_dropped_case();
    if (batch_count != DROPPED_CASE_BATCHES) begin
      fail_now($sformatf("dropped_runs needs %0d batches, the case has %0d", DROPPED_CASE_BATCHES, batch_count));
    end
  endtask

  // Start batches first to last with one CAPACITY and one BATCH_SIZE write and STARTs in consecutive frames
  task automatic start_batches_together(int first, int last);
    logic [31:0] reply;
    for (int batch = first + 1; batch <= last; batch++) begin
      if (capacity_write(batch) != capacity_write(first) || size_write(batch) != size_write(first)) begin
        fail_now($sformatf("batch %0d does not share CAPACITY and BATCH_SIZE with batch %0d", batch, first));
      end
    end
    ring_send(frame_of(1'b1, SPINE, CAPACITY, capacity_write(first)));
    ring_send(frame_of(1'b1, SPINE, BATCH_SIZE, size_write(first)));
    for (int batch = first; batch <= last; batch++) begin
      started.push_back(batch);
      ring_send(frame_of(1'b1, SPINE, CONTROL, START));
    end
    repeat (last - first + 3) ring_receive(reply);
    for (int batch = first; batch <= last; batch++) begin
      note($sformatf("batch %0d: started, CAPACITY %0d, BATCH_SIZE %0d, %0d kept keys", batch, capacity_of(batch),
                     size_of(batch), kept_count(batch)));
    end
  endtask

  // Count the beats from one batch's first write to the next batch's last, and require one per cycle
  task automatic check_write_window(string layout, int batch, string label);
    longint beats;
    longint span;
    longint rate_tenths;
    string gaps;
    beats = longint'(write_beats[batch]) + longint'(write_beats[batch + 1]);
    span = last_write_cycle[batch + 1] - first_write_cycle[batch] + 1;
    rate_tenths = beats * 10000 / span;
    gaps = "";
    foreach (gap_first[i]) begin
      if (gap_first[i] > first_write_cycle[batch] && gap_first[i] < last_write_cycle[batch + 1]) begin
        gaps = {gaps, $sformatf(" %0d at cycle %0d,", gap_length[i], gap_first[i])};
      end
    end
    note($sformatf("dropped_runs case %s: %s %0d.%0d, %0d beats in cycles %0d to %0d, %0d without a write%s",
                   layout, label, rate_tenths / 10, rate_tenths % 10, beats, first_write_cycle[batch],
                   last_write_cycle[batch + 1], span - beats, gaps == "" ? "" : {":", gaps.substr(0, gaps.len() - 2)}));
    if (beats < span) begin
      fail($sformatf("dropped_runs case %s: %s %0d.%0d, below 1,000 (%0d write-free cycles)", layout, label,
                     rate_tenths / 10, rate_tenths % 10, span - beats));
    end
  endtask

  task automatic run_dropped_runs();
    string layouts [DROPPED_LAYOUTS] = '{
      "a, tile 3 all expert 63",
      "a with expert 0 in tile 0",
      "a with expert 31 in tile 1 (control)",
      "b, tiles 0 and 1 all expert 20 and 21",
      "c, tiles 0, 1 and 2 all expert 20, 21 and 22",
      "d, every expert full at CAPACITY 9 with its surplus in all four tiles",
      "e, tiles 0, 1 and 2 all expert 63",
      "f, tile 2 a run of expert 1 from SRAM B, A, C and B"
    };
    int first;
    latency_min = 32;
    latency_max = 32;
    gap_percent = 0;
    check_dropped_case();
    note("runs of dropped keys: four batches back to back for each layout, read latency 32");
    track_gaps = 1'b1;
    for (int layout = 0; layout < DROPPED_LAYOUTS; layout++) begin
      first = (layout < EARLY_LAYOUTS) ? DROPPED_BATCHES * layout : SRAM_FIRST;
      note($sformatf("dropped_runs case %s: batches %0d to %0d", layouts[layout], first, first + DROPPED_BATCHES - 1));

      // Each measured batch keeps more than the sort can cover, so it must be written at one beat per cycle
      for (int batch = first + 1; batch < first + DROPPED_BATCHES; batch++) begin
        if (4 * kept_count(batch) < SORT_BOUND) begin
          fail_now($sformatf("batch %0d keeps %0d keys, too few to hold the write rate", batch, kept_count(batch)));
        end
      end
      // Start case f with a BATCH_SIZE write before each batch whose size changes
      if (layout < EARLY_LAYOUTS) begin
        start_batches_together(first, first + DROPPED_BATCHES - 1);
      end else begin
        start_batches_queued(first, first + DROPPED_BATCHES - 1);
      end
      wait_done();

      // Measure the figure over the second and third batches, and the same rate over the third and fourth.
      // A tile's sorted share sits in another SRAM in each batch, and only the batch end inside a
      // window can cost writes, so the two windows judge the drain of two different SRAMs. Case f
      // differs. Its second batch, the one that tile 2 drains from SRAM A, starts the first window
      // with an empty kept queue, so its first stretch can cost writes too.
      check_write_window(layouts[layout], first + 1, "row_beats_per_kcycle");
      check_write_window(layouts[layout], first + 2, "rate over the third and fourth batches");
      gap_first.delete();
      gap_length.delete();
    end
    check_status(4, 0, 0, DROPPED_LAYOUTS * DROPPED_BATCHES);

    // Run the drain parts after the layouts
    run_drain();
  endtask

  // Drain parts of dropped_runs, later batches and ranks after a skip

  // Run one part of the tile harness and count its errors here
  task automatic run_tile_part(int part, string name);
    int errors_before;
    errors_before = tile_errors;
    note($sformatf("tile harness part %s", name));
    tile_part = part;
    while (tile_finished !== 1'b1) begin
      @(posedge clk);
    end
    tile_part = 0;
    @(posedge clk);
    note($sformatf("tile harness part %s: %0d errors", name, tile_errors - errors_before));
    error_count += tile_errors - errors_before;
  endtask

  // Queue the STARTs of batches first to last in consecutive frames, writing each register as it changes
  task automatic start_batches_queued(int first, int last);
    logic [31:0] reply;
    int frames;
    frames = 0;
    for (int batch = first; batch <= last; batch++) begin
      if (batch == first || capacity_write(batch) != capacity_write(batch - 1)) begin
        ring_send(frame_of(1'b1, SPINE, CAPACITY, capacity_write(batch)));
        frames++;
      end
      if (batch == first || size_write(batch) != size_write(batch - 1)) begin
        ring_send(frame_of(1'b1, SPINE, BATCH_SIZE, size_write(batch)));
        frames++;
      end
      started.push_back(batch);
      ring_send(frame_of(1'b1, SPINE, CONTROL, START));
      frames++;
    end
    repeat (frames) ring_receive(reply);
    for (int batch = first; batch <= last; batch++) begin
      note($sformatf("batch %0d: started, CAPACITY %0d, BATCH_SIZE %0d, %0d kept keys", batch, capacity_of(batch),
                     size_of(batch), kept_count(batch)));
    end
  endtask

  // Wait for every started batch, or stop waiting once nothing moves
  task automatic wait_done_or_stall(int limit, output bit stalled);
    stalled = 1'b0;
    while (key_position < started.size() || request_position < started.size()
           || write_position < started.size() || count_position < started.size()) begin
      @(posedge clk);
      if (cycle - progress_cycle > longint'(limit)) begin
        stalled = 1'b1;
        return;
      end
    end
  endtask

  // Three queued batches at CAPACITY 4, the first leaving out tile 2's last row, in each of eight draws
  // A draw whose writes stall is reported and cleared by a clk reset, so that every draw runs.
  task automatic run_drain_batches();
    int first;
    int errors_before;
    int failed_draws;
    bit stalled;
    latency_min = 1;
    latency_max = 32;
    gap_percent = 0;
    check_dropped_case();
    note("drain of later batches: three queued batches in each of eight draws, a key beat every cycle, read latency 1 to 32");
    failed_draws = 0;
    for (int draw = 0; draw < DRAIN_DRAWS; draw++) begin
      first = DRAIN_FIRST + DRAIN_BATCHES * draw;
      errors_before = error_count;
      start_batches_queued(first, first + DRAIN_BATCHES - 1);
      wait_done_or_stall(DRAIN_STALL, stalled);
      if (stalled) begin
        if (write_position < started.size()) begin
          fail($sformatf("draw %0d: no progress for %0d cycles, batch %0d has %0d of %0d kept keys written", draw,
                         DRAIN_STALL, started[write_position], write_index / 4, kept_count(started[write_position])));
        end else begin
          fail($sformatf("draw %0d: no progress for %0d cycles with every kept key written", draw, DRAIN_STALL));
        end
        clk_reset(4);
        wait_cycles(GUARD_CYCLES);
      end
      note($sformatf("drain of later batches, draw %0d: %0d errors", draw, error_count - errors_before));
      if (error_count > errors_before) begin
        failed_draws++;
      end
    end
    note($sformatf("drain of later batches: %0d of %0d draws failed", failed_draws, DRAIN_DRAWS));
  endtask

  // Run both tile parts, then the slice's draws
  task automatic run_drain();
    run_tile_part(1, "later batches");
    run_tile_part(2, "skip ranks");
    run_drain_batches();
  endtask

  // STATUS and TILE_STATUS around either reset

  localparam int STATUS_RESET_CYCLES = 300;
  localparam int STATUS_CLK_TRIALS = 4;
  localparam int STATUS_CLK_READS = 35;
  localparam int STATUS_RING_READS = 30;

  // Read i of a sweep: STATUS and then the four TILE_STATUS registers, in turn
  function automatic logic [31:0] status_read_frame(int index);
    if (index % 5 == 0) begin
      return frame_of(1'b0, SPINE, STATUS, 0);
    end
    return frame_of(1'b0, index % 5, TILE_STATUS, 0);
  endfunction

  function automatic string status_register_name(int index);
    if (index % 5 == 0) begin
      return "STATUS";
    end
    return $sformatf("TILE_STATUS of tile %0d", index % 5 - 1);
  endfunction

  // Run the 32-key batch, then hold rst_n low for 300 clk cycles with reads entering in every ring cycle
  task automatic status_clk_reset_trial(int trial);
    logic [31:0] reply;
    logic [15:0] value;
    realtime fall;
    realtime rise;
    realtime limit;
    realtime entry;
    bit judged;
    bit good;
    string expected;
    int judged_count;
    int bad_count;
    string first_bad;
    note($sformatf("status_reset part 1, trial %0d: a 32-key batch, then rst_n low for %0d clk cycles", trial,
                   STATUS_RESET_CYCLES));
    start_batch(0);
    wait_done();
    check_status(4, 0, 0, 1);
    check_tiles_idle();
    wait_cycles($urandom_range(63, 0));

    // Assert the reset between edges and send the reads behind it
    @(negedge clk);
    rst_n = 1'b0;
    fall = $realtime;
    for (int i = 0; i < STATUS_CLK_READS; i++) begin
      ring_send(status_read_frame(i));
    end
    repeat (STATUS_RESET_CYCLES - 1) @(negedge clk);
    release_clk_reset = 1'b1;
    @(posedge clk);
    rise = $realtime;

    // A read whose frame enters later than 64 clk cycles plus three ring_clk cycles after the fall is
    // served later still, so its sample was taken in the reset. One that may be served after the
    // release may show a tile's BATCH_READY again.
    limit = fall + 64.0 * period_ns + 3.0 * RING_PERIOD_NS;
    judged_count = 0;
    bad_count = 0;
    first_bad = "";
    for (int i = 0; i < STATUS_CLK_READS; i++) begin
      ring_receive(reply);
      value = reply[15:0];
      entry = reply_entered + RING_PERIOD_NS;
      judged = entry >= limit;
      if (i % 5 == 0) begin
        good = judged ? value == 16'h0004 : value == 16'h0004 || value == 16'h0104;
        expected = judged ? "0004" : "0104 or 0004";
      end else if (judged && reply_left <= rise) begin
        good = value == 16'h0000;
        expected = "0000";
      end else if (judged) begin
        good = value == 16'h0000 || value == 16'h0004;
        expected = "0000, or 0004 if served after the release";
      end else begin
        good = value == 16'h0000 || value == 16'h0104;
        expected = "0104 or 0000";
      end
      if (judged) begin
        judged_count++;
      end
      if (!good) begin
        bad_count++;
        note($sformatf("  %s read entering %0.1f ns (%0d clk cycles) after rst_n fell returned %h, expected %s",
                       status_register_name(i), entry - fall, int'((entry - fall) / period_ns), value, expected));
        if (first_bad == "") begin
          first_bad = $sformatf("%s read entering %0d clk cycles after rst_n fell (%0.1f ns, %0d clk cycles before the release) returned %h, expected %s",
                                status_register_name(i), int'((entry - fall) / period_ns), entry - fall,
                                int'((rise - entry) / period_ns), value, expected);
        end
      end
    end
    note($sformatf("status_reset part 1, trial %0d: %0d reads, %0d entering %0.1f ns or more after rst_n fell, %0d wrong",
                   trial, STATUS_CLK_READS, judged_count, limit - fall, bad_count));
    if (bad_count > 0) begin
      fail($sformatf("clk reset trial %0d: %0d of %0d reads wrong; first: %s", trial, bad_count, STATUS_CLK_READS,
                     first_bad));
    end

    // Both registers show the reset values once the reset is over
    wait_cycles(GUARD_CYCLES);
    check_status(4, 0, 0, 0);
    check_tiles_idle();
  endtask

  // Reset the ring and read STATUS and TILE_STATUS in every ring cycle from the eighth after the release
  // Each of five sweeps starts the rotation of the five registers at another one, so every register
  // is read in every ring cycle from the eighth to the twelfth after some release.
  task automatic status_ring_reset_trial(int edges, int ratio);
    logic [31:0] reply;
    logic [15:0] value;
    realtime release_edge;
    int edge_number;
    int bad_count;
    int last_bad;
    string first_bad;
    bad_count = 0;
    last_bad = 0;
    first_bad = "";
    for (int offset = 0; offset < 5; offset++) begin
      wait_ring_cycles($urandom_range(24, 0));
      ring_reset(edges, status_read_frame(offset), RING_RESTART);
      release_edge = $realtime;
      for (int i = 1; i < STATUS_RING_READS; i++) begin
        ring_send(status_read_frame(offset + i));
      end
      for (int i = 0; i < STATUS_RING_READS; i++) begin
        ring_receive(reply);
        value = reply[15:0];

        // Edge 1 is the first rising ring_clk edge with ring_rst_n high
        edge_number = int'((reply_entered + RING_PERIOD_NS - release_edge) / RING_PERIOD_NS);
        if (value != 16'h0304) begin
          bad_count++;
          last_bad = edge_number > last_bad ? edge_number : last_bad;
          note($sformatf("  %s read entering at ring edge %0d after the release returned %h, expected 0304",
                         status_register_name(offset + i), edge_number, value));
          if (first_bad == "") begin
            first_bad = $sformatf("%s read entering at ring edge %0d after the release returned %h, expected 0304",
                                  status_register_name(offset + i), edge_number, value);
          end
        end
      end
    end
    note($sformatf("status_reset part 2: ring reset of %0d edges, clk period 1/%0d of ring_clk, 5 sweeps of %0d reads from ring edge %0d, %0d wrong%s",
                   edges, ratio, STATUS_RING_READS, RING_RESTART, bad_count,
                   bad_count > 0 ? $sformatf(", the last at ring edge %0d", last_bad) : ""));
    if (bad_count > 0) begin
      fail($sformatf("ring reset of %0d edges at clk 1/%0d of ring_clk: %0d of %0d reads wrong, up to ring edge %0d; first: %s",
                     edges, ratio, bad_count, 5 * STATUS_RING_READS, last_bad, first_bad));
    end
  endtask

  task automatic run_status_reset();
    latency_min = 1;
    latency_max = 32;
    gap_percent = 0;

    // Part 1: clk resets alone, with reads through the ring while rst_n is low
    for (int trial = 0; trial < STATUS_CLK_TRIALS; trial++) begin
      status_clk_reset_trial(trial);
    end

    // Part 2: ring resets alone with clk slowed to a quarter to a sixth of ring_clk
    for (int ratio = 4; ratio <= 6; ratio++) begin
      @(negedge clk);
      period_ns = RING_PERIOD_NS / real'(ratio);
      wait_cycles(20);
      note($sformatf("status_reset part 2: clk period %0.4f ns, 1/%0d of ring_clk", period_ns, ratio));
      if (ratio == 4) begin
        for (int batch = 1; batch <= 3; batch++) begin
          start_batch(batch);
        end
        wait_done();
        check_status(4, 0, 0, 3);
        check_tiles_idle();
      end
      for (int edges = 1; edges <= 4; edges++) begin
        status_ring_reset_trial(edges, ratio);
      end
    end
    check_status(4, 0, 0, 3);
  endtask

  // Check every tile idle, ready and counting the batches taken since the clk reset
  task automatic check_tiles_idle();
    logic [15:0] value;
    wait_cycles(STATUS_WAIT);
    for (int tile = 0; tile < 4; tile++) begin
      ring_read(tile + 1, TILE_STATUS, value);
      if (value[2:0] != 3'b100 || value[7:3] != 5'd0 || value[15:8] != 8'(batches_taken)) begin
        fail($sformatf("TILE_STATUS of tile %0d is %h, expected %h: idle, ready, %0d batches sorted", tile, value,
                       {8'(batches_taken), 8'h04}, batches_taken));
      end
    end
    note($sformatf("TILE_STATUS read from every tile, %0d batches sorted", batches_taken));
  endtask

  task automatic finish_run();
    wait_cycles(50);
    check_tiles_idle();
    if (key_position < started.size() || write_position < started.size() || count_position < started.size()) begin
      fail("batches were left unfinished");
    end
    if (ring_pending.size() > 0 || ring_replies.size() > 0) begin
      fail("ring frames were left unanswered");
    end
    if (error_count == 0) begin
      note($sformatf("%0d batches written", batches_written));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    load_case();
    note($sformatf("test %s, clk period %0.4f ns", test_name, period_ns));
    power_on();
    case (test_name)
      "workload": run_workload();
      "sort_time": run_sort_time();
      "reset_ring": run_reset_ring();
      "reset_clk": run_reset_clk();
      "descriptors": run_descriptors();
      "run_fetch": run_run_fetch();
      "hot_expert": run_hot_expert();
      "corners": run_corners();
      "registers": run_registers();
      "pad_keys": run_pad_keys();
      "dropped_runs": run_dropped_runs();
      "status_reset": run_status_reset();
      "drain": run_drain();
      "drain_batches": run_drain_batches();
      "tile_later_batches": run_tile_part(1, "later batches");
      "tile_skip_ranks": run_tile_part(2, "skip ranks");
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
