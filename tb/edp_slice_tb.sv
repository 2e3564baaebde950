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
  localparam int CASE_WORDS = 1 << 17;
  localparam int TABLE_BASE = 'h10;
  localparam int TABLE_STRIDE = 'h10;
  localparam int MAX_BATCHES = 32;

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

  // Frames inside the ring, in order
  typedef struct {
    logic [31:0] frame;
    logic [31:0] reply;
    bit          check_data;
    longint      sent;
  } ring_entry_t;

  ring_entry_t ring_pending [$];
  logic [31:0] ring_send_queue [$];
  logic [31:0] ring_replies [$];

  // Run state
  string  test_name;
  string  case_folder;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint cycle_limit = 400000;
  longint progress_cycle = 0;
  int     error_count = 0;

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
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

  task automatic load_case();
    string path;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    path = {case_folder, "/", test_name, ".hex"};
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

  longint last_key_cycle [MAX_BATCHES];
  longint first_request_cycle [MAX_BATCHES];
  longint first_write_cycle [MAX_BATCHES];
  longint last_write_cycle [MAX_BATCHES];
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
  bit          ring_was_reset = 1'b0;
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
  endtask

  task automatic drive_ring();
    ring_entry_t entry;
    logic [31:0] frame;
    logic [31:0] reply;
    bit check_data;
    if (ring_frame_at_release) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_release_frame;
      ring_frame_at_release = 1'b0;
    end else if (ring_rst_n && ring_send_queue.size() > 0) begin
      frame = ring_send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= frame;
      ring_expect(frame, reply, check_data);
      entry.frame = frame;
      entry.reply = reply;
      entry.check_data = check_data;
      entry.sent = ring_cycle + 1;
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

  task automatic ring_reset(int edges, logic [31:0] frame_at_release);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (edges - 1) @(negedge ring_clk);
    ring_release_frame = frame_at_release;
    ring_frame_at_release = 1'b1;
    release_ring_reset = 1'b1;
    @(posedge ring_clk);
    ring_replies.delete();
    note($sformatf("ring reset released after %0d edges, a frame enters in the first cycle", edges));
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

  task automatic run_corners();
    latency_min = 1;
    latency_max = 32;
    gap_percent = 40;

    // Answer reads that were never made
    note("read data with no request outstanding");
    spurious = 1'b1;
    wait_cycles(200);
    spurious = 1'b0;
    wait_cycles(10);

    note("CAPACITY 1 and 256, one expert, key gaps, read latency 1 to 32");
    run_batches(0, batch_count - 1);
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
  endtask

  task automatic run_pad_keys();
    latency_min = 1;
    latency_max = 32;
    gap_percent = 10;
    note("keys equal to the pad word, and equal keys");
    run_batches(0, batch_count - 1);
    check_status(4, 0, 0, batch_count);
  endtask

  task automatic finish_run();
    wait_cycles(50);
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
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
