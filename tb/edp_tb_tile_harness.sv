// Tile harness of the slice bench

module edp_tb_tile_harness (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  int   part,
  output logic finished,
  output int   errors
);

  // Parts, as the bench selects them
  localparam int IDLE = 0;
  localparam int LATER_BATCHES = 1;
  localparam int SKIP_RANKS = 2;

  // Interface figures
  localparam int BATCH_GAP = 4;
  localparam logic [31:0] PRIORITY_MASK = 32'h03FF_F000;

  // Draws of each part
  localparam int LATER_DRAWS = 16;
  localparam int SKIP_DRAWS = 6;
  localparam int LONG_DRAWS = 2;

  // First place whose row index has bit 7 set
  localparam int WRAP_PLACE = 512;

  // Limits of the harness
  localparam int MAX_BATCHES = 64;
  localparam int RESET_CYCLES = 4;
  localparam int SORT_WAIT = 600;
  localparam int STALL_LIMIT = 5000;

  // Ports of the tile
  logic         tile_rst_n;
  logic         part_reset = 1'b0;
  logic         key_valid = 1'b0;
  logic [127:0] key_data = '0;
  logic         key_last = 1'b0;
  logic [8:0]   key_capacity = 9'd1;
  logic         key_batch_ready;
  logic         sort_valid;
  logic         sort_end;
  logic [31:0]  sort_key;
  logic         sort_ready = 1'b1;
  logic         sort_skip_valid = 1'b0;
  logic [5:0]   sort_skip_expert = '0;
  logic         sort_skip_batch = 1'b0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [3:0]   scan_out;
  logic         scan_ring_out;

  assign tile_rst_n = rst_n && !part_reset;

  // Drive the tile's inputs from the falling edge
  // The parts set the inputs just after a rising edge. A gate-level tile,
  // whose flops take their clock through its tree, then caught some of them
  // at that same edge in Verilator, a cycle early. Copied on the falling edge,
  // they reach the tile in the same cycle with no race.
  logic         pin_rst_n = 1'b0;
  logic         pin_key_valid = 1'b0;
  logic [127:0] pin_key_data = '0;
  logic         pin_key_last = 1'b0;
  logic [8:0]   pin_key_capacity = 9'd1;
  logic         pin_sort_ready = 1'b1;
  logic         pin_skip_valid = 1'b0;
  logic [5:0]   pin_skip_expert = '0;
  logic         pin_skip_batch = 1'b0;

  always @(negedge clk) begin
    pin_rst_n <= tile_rst_n;
    pin_key_valid <= key_valid;
    pin_key_data <= key_data;
    pin_key_last <= key_last;
    pin_key_capacity <= key_capacity;
    pin_sort_ready <= sort_ready;
    pin_skip_valid <= sort_skip_valid;
    pin_skip_expert <= sort_skip_expert;
    pin_skip_batch <= sort_skip_batch;
  end

  edp_tile u_tile (
    .clk             (clk),
    .rst_n           (pin_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .key_valid       (pin_key_valid),
    .key_data        (pin_key_data),
    .key_last        (pin_key_last),
    .key_capacity    (pin_key_capacity),
    .key_batch_ready (key_batch_ready),
    .sort_valid      (sort_valid),
    .sort_end        (sort_end),
    .sort_key        (sort_key),
    .sort_ready      (pin_sort_ready),
    .sort_skip_valid (pin_skip_valid),
    .sort_skip_expert(pin_skip_expert),
    .sort_skip_batch (pin_skip_batch),
    .ring_node       (2'd0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (32'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .scan_ring_in    (1'b0),
    .scan_ring_out   (scan_ring_out)
  );

  // Cycle count, equal to the bench's
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void note(string message);
    $display("cycle %0d: tile harness: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: tile harness: %s", cycle, message);
  endfunction

  // Key fields

  function automatic logic [31:0] make_key(int expert, int priority_value, int token, int choice);
    return {6'(expert), 14'(priority_value), 11'(token), 1'(choice)};
  endfunction

  function automatic logic [31:0] random_key(int expert);
    return make_key(expert, int'($urandom_range(16383, 0)), int'($urandom_range(2047, 0)), int'($urandom_range(1, 0)));
  endfunction

  function automatic int expert_of(logic [31:0] key);
    return int'(key[31:26]);
  endfunction

  // Batches in send order, each with its share sorted in internal form and ranked
  // Batch b is kept in slot b mod MAX_BATCHES, far more than the batches in flight.

  logic [31:0] expected [MAX_BATCHES][$];
  int          ranks [MAX_BATCHES][$];
  logic [31:0] drained [MAX_BATCHES][$];
  int          capacity [MAX_BATCHES];
  int          kept [MAX_BATCHES];
  bit          skip_allowed [MAX_BATCHES][64];

  int     sent_batches = 0;
  int     drain_batch = 0;
  longint last_row_cycle = -100;
  longint last_transfer_cycle = 0;

  // Drain hold: lower sort_ready once batch hold_batch has drained hold_after keys
  int     hold_batch = -1;
  int     hold_after = 0;
  bit     held = 1'b0;

  // Judge outputs only inside a part, once the tile is out of reset
  bit     monitor_on = 1'b0;
  logic   ready_1 = 1'b0;
  logic   ready_2 = 1'b0;

  // Empty every batch slot
  task automatic clear_batches();
    for (int b = 0; b < MAX_BATCHES; b++) begin
      expected[b].delete();
      ranks[b].delete();
      drained[b].delete();
      capacity[b] = 0;
      kept[b] = 0;
      for (int expert = 0; expert < 64; expert++) begin
        skip_allowed[b][expert] = 1'b0;
      end
    end
    sent_batches = 0;
    drain_batch = 0;
    hold_batch = -1;
    held = 1'b0;
  endtask

  // Send one share as rows, after the gap and once the tile is ready
  task automatic send_batch(input logic [31:0] keys [$], input int key_capacity_value);
    int b;
    int seen [64];
    logic [31:0] order [$];
    b = sent_batches % MAX_BATCHES;
    if (keys.size() % 4 != 0 || keys.size() == 0 || keys.size() > 1024) begin
      fail($sformatf("batch %0d of %0d keys cannot be sent", sent_batches, keys.size()));
      return;
    end
    expected[b].delete();
    ranks[b].delete();
    drained[b].delete();
    for (int expert = 0; expert < 64; expert++) begin
      skip_allowed[b][expert] = 1'b0;
    end

    // Rank the share in key order, the priority inverted
    foreach (keys[i]) begin
      order.push_back(keys[i] ^ PRIORITY_MASK);
    end
    order.sort();
    for (int expert = 0; expert < 64; expert++) begin
      seen[expert] = 0;
    end
    kept[b] = 0;
    foreach (order[i]) begin
      expected[b].push_back(order[i]);
      ranks[b].push_back(seen[expert_of(order[i])]);
      if (seen[expert_of(order[i])] < key_capacity_value) begin
        kept[b]++;
      end
      seen[expert_of(order[i])]++;
    end
    capacity[b] = key_capacity_value;
    sent_batches++;

    // Wait for the gap after the last row and for key_batch_ready
    while (cycle < last_row_cycle + BATCH_GAP + 1 || !key_batch_ready) begin
      @(posedge clk);
    end

    // Send the rows in consecutive cycles, key_capacity held throughout
    for (int row = 0; row < keys.size() / 4; row++) begin
      key_valid <= 1'b1;
      key_data <= {keys[4 * row + 3], keys[4 * row + 2], keys[4 * row + 1], keys[4 * row]};
      key_last <= row == keys.size() / 4 - 1;
      key_capacity <= 9'(key_capacity_value);
      last_row_cycle = cycle;
      @(posedge clk);
    end
    key_valid <= 1'b0;
    key_data <= '0;
    key_last <= 1'b0;
    note($sformatf("batch %0d: %0d rows sent at key_capacity %0d, %0d keys to drain", sent_batches - 1, keys.size() / 4,
                   key_capacity_value, kept[b]));
  endtask

  // Compare one drained batch with its ranked share
  // A key may be left out only for its rank, or for a skip of its expert raised while the batch drained.
  task automatic judge_batch(int batch);
    int b;
    int n;
    int next;
    int found;
    int drained_count;
    int rank_out;
    int skip_out;
    int missing;
    int over;
    int misplaced;
    string first_missing;
    string first_over;
    string first_misplaced;
    b = batch % MAX_BATCHES;
    n = expected[b].size();
    next = 0;
    drained_count = drained[b].size();
    rank_out = 0;
    skip_out = 0;
    missing = 0;
    over = 0;
    misplaced = 0;
    first_missing = "";
    first_over = "";
    first_misplaced = "";
    foreach (drained[b][k]) begin
      // Find the drained key at or after the next place in key order
      found = -1;
      for (int i = next; i < n; i++) begin
        if (expected[b][i] == drained[b][k]) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        misplaced++;
        if (first_misplaced == "") begin
          first_misplaced = $sformatf("transfer %0d, key %h", k, drained[b][k]);
        end
        continue;
      end

      // Judge the keys passed over, then the drained key's rank
      for (int i = next; i < found; i++) begin
        if (ranks[b][i] >= capacity[b]) begin
          rank_out++;
        end else if (skip_allowed[b][expert_of(expected[b][i])]) begin
          skip_out++;
        end else begin
          missing++;
          if (first_missing == "") begin
            first_missing = $sformatf("key %h of expert %0d, share rank %0d", expected[b][i],
                                      expert_of(expected[b][i]), ranks[b][i]);
          end
        end
      end
      if (ranks[b][found] >= capacity[b]) begin
        over++;
        if (first_over == "") begin
          first_over = $sformatf("transfer %0d, key %h of expert %0d, share rank %0d", k, drained[b][k],
                                 expert_of(drained[b][k]), ranks[b][found]);
        end
      end
      next = found + 1;
    end
    for (int i = next; i < n; i++) begin
      if (ranks[b][i] >= capacity[b]) begin
        rank_out++;
      end else if (skip_allowed[b][expert_of(expected[b][i])]) begin
        skip_out++;
      end else begin
        missing++;
        if (first_missing == "") begin
          first_missing = $sformatf("key %h of expert %0d, share rank %0d", expected[b][i],
                                    expert_of(expected[b][i]), ranks[b][i]);
        end
      end
    end

    note($sformatf("batch %0d: end transfer after %0d keys, %0d left out by rank, %0d under the skip", batch,
                   drained_count, rank_out, skip_out));
    if (missing > 0) begin
      fail($sformatf("batch %0d: %0d keys of rank below key_capacity %0d never drained, the first %s", batch, missing,
                     capacity[b], first_missing));
    end
    if (over > 0) begin
      fail($sformatf("batch %0d: %0d keys of rank key_capacity %0d or more drained, the first %s", batch, over,
                     capacity[b], first_over));
    end
    if (misplaced > 0) begin
      fail($sformatf("batch %0d: %0d drained keys out of key order or not in the share, the first %s", batch,
                     misplaced, first_misplaced));
    end
  endtask

  // Record transfers, hold the drain where asked, and check the sort_ready rule
  always @(posedge clk) begin
    if (!tile_rst_n) begin
      ready_1 = 1'b0;
      ready_2 = 1'b0;
    end else if (monitor_on) begin
      if ($isunknown({sort_valid, key_batch_ready})) begin
        fail("sort_valid or key_batch_ready is unknown");
      end else if (sort_valid) begin
        last_transfer_cycle = cycle;
        if (!ready_2) begin
          fail("a transfer came two cycles after sort_ready was low");
        end
        if (drain_batch >= sent_batches) begin
          fail($sformatf("a transfer with no batch sent (sort_end %b, sort_key %h)", sort_end, sort_key));
        end else if (sort_end) begin
          judge_batch(drain_batch);
          drain_batch++;
        end else begin
          drained[drain_batch % MAX_BATCHES].push_back(sort_key);
          if (drain_batch == hold_batch && drained[drain_batch % MAX_BATCHES].size() == hold_after) begin
            sort_ready <= 1'b0;
            held = 1'b1;
            note($sformatf("batch %0d: sort_ready held low after %0d of %0d keys", drain_batch, hold_after,
                           kept[drain_batch % MAX_BATCHES]));
          end
        end
      end
    end
    ready_2 = ready_1;
    ready_1 = sort_ready;
  end

  // Reset the tile and start a part with no batches
  task automatic begin_part();
    monitor_on = 1'b0;
    @(posedge clk);
    part_reset <= 1'b1;
    key_valid <= 1'b0;
    key_last <= 1'b0;
    sort_ready <= 1'b1;
    sort_skip_valid <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    part_reset <= 1'b0;
    clear_batches();
    last_row_cycle = cycle;
    last_transfer_cycle = cycle;
    @(posedge clk);
    monitor_on = 1'b1;
  endtask

  // Wait until every batch sent has its end transfer, or the drain stalls
  task automatic wait_ends(output bit stalled);
    stalled = 1'b0;
    while (drain_batch < sent_batches) begin
      @(posedge clk);
      if (cycle - last_transfer_cycle > STALL_LIMIT && cycle - last_row_cycle > STALL_LIMIT) begin
        fail($sformatf("batch %0d: no end transfer, and no transfer for %0d cycles with sort_ready high",
                       drain_batch, STALL_LIMIT));
        stalled = 1'b1;
        return;
      end
    end
  endtask

  // Later batches: hold the drain at the end of batch A until batch C is in and sorted
  // Batch A's last two rows hold eight keys of its last expert, so key_capacity 1 to 3 leaves out its
  // last row whole, and that row ends a block of four rows. Batch B is one row and batch C two to
  // eight rows. A tile may keep A's SRAM until the end transfer, and then C enters only after the
  // hold, so such a draw is noted and not counted as held.
  task automatic run_later_batches();
    logic [31:0] keys [$];
    int capacity_value;
    int rows_a;
    int rows_c;
    int last_expert;
    int a;
    int waited;
    int held_draws;
    bit c_sent;
    bit stalled;
    note($sformatf("later batches: %0d draws of batches A, B and C with the drain held at the end of A",
                   LATER_DRAWS));
    begin_part();
    held_draws = 0;
    for (int draw = 0; draw < LATER_DRAWS; draw++) begin
      capacity_value = int'($urandom_range(3, 1));
      rows_a = 4 * int'($urandom_range(8, 2));
      rows_c = int'($urandom_range(8, 2));
      last_expert = int'($urandom_range(63, 40));
      note($sformatf("later batches, draw %0d: key_capacity %0d, A of %0d rows ending in expert %0d, C of %0d rows",
                     draw, capacity_value, rows_a, last_expert, rows_c));

      // Send A, whose keys below the last expert come from six experts, and B
      keys.delete();
      for (int i = 0; i < 4 * rows_a - 8; i++) begin
        keys.push_back(random_key(int'($urandom_range(last_expert - 1, last_expert - 6))));
      end
      for (int i = 0; i < 8; i++) begin
        keys.push_back(random_key(last_expert));
      end
      keys.shuffle();
      a = sent_batches;
      hold_batch = a;
      send_batch(keys, capacity_value);
      hold_after = kept[a % MAX_BATCHES] > 2 + draw % 3 ? kept[a % MAX_BATCHES] - 2 - draw % 3 : 1;
      keys.delete();
      for (int i = 0; i < 4; i++) begin
        keys.push_back(random_key(int'($urandom_range(63, 0))));
      end
      send_batch(keys, capacity_value);

      // Wait for the hold, then give C the time to enter and sort before the drain goes on
      while (!held && drain_batch <= a) begin
        @(posedge clk);
      end
      keys.delete();
      for (int i = 0; i < 4 * rows_c; i++) begin
        keys.push_back(random_key(int'($urandom_range(63, 0))));
      end
      c_sent = 1'b0;
      if (held) begin
        waited = 0;
        while (waited < SORT_WAIT && !(key_batch_ready && cycle >= last_row_cycle + BATCH_GAP + 1)) begin
          @(posedge clk);
          waited++;
        end
        if (waited < SORT_WAIT) begin
          send_batch(keys, capacity_value);
          c_sent = 1'b1;
          repeat (SORT_WAIT) @(posedge clk);
          held_draws++;
        end else begin
          note($sformatf("later batches, draw %0d: the tile took no batch while the drain was held", draw));
        end
        sort_ready <= 1'b1;
        held = 1'b0;
      end
      hold_batch = -1;
      if (!c_sent) begin
        send_batch(keys, capacity_value);
      end
      wait_ends(stalled);
      if (stalled) begin
        return;
      end
    end
    note($sformatf("later batches: %0d of %0d draws took C while A's end transfer was held", held_draws,
                   LATER_DRAWS));
    if (held_draws == 0) begin
      fail("later batches: no draw took C while the drain was held, so the case was not reached");
    end
  endtask

  // Skip ranks: batches of 64 rows, most of one expert, with a short skip of that expert, then the long shares
  // After the skip falls, the tile must still leave out every key of rank key_capacity or more.
  task automatic run_skip_ranks();
    logic [31:0] keys [$];
    int capacity_value;
    int skip_after;
    int skip_cycles;
    int b;
    bit stalled;
    note($sformatf("skip ranks: %0d draws of 250 keys of expert 6 and 6 of expert 7 with a skip of expert 6",
                   SKIP_DRAWS));
    begin_part();
    for (int draw = 0; draw < SKIP_DRAWS; draw++) begin
      capacity_value = draw == 0 ? 164 : int'($urandom_range(200, 120));
      skip_after = draw == 0 ? 15 : int'($urandom_range(60, 5));
      skip_cycles = int'($urandom_range(8, 3));
      keys.delete();
      for (int i = 0; i < 250; i++) begin
        keys.push_back(random_key(6));
      end
      for (int i = 0; i < 6; i++) begin
        keys.push_back(random_key(7));
      end
      keys.shuffle();
      b = sent_batches;
      send_batch(keys, capacity_value);

      // Raise the skip once skip_after keys have drained, with the batch's parity
      while (drained[b % MAX_BATCHES].size() < skip_after && drain_batch == b) begin
        @(posedge clk);
      end
      if (drain_batch != b) begin
        fail($sformatf("skip ranks, draw %0d: the batch ended before %0d keys drained", draw, skip_after));
        continue;
      end
      skip_allowed[b % MAX_BATCHES][6] = 1'b1;
      sort_skip_valid <= 1'b1;
      sort_skip_expert <= 6'd6;
      sort_skip_batch <= 1'(b);
      note($sformatf("skip ranks, draw %0d: key_capacity %0d, skip of expert 6 raised after %0d keys for %0d cycles",
                     draw, capacity_value, skip_after, skip_cycles));
      repeat (skip_cycles) @(posedge clk);
      sort_skip_valid <= 1'b0;
      wait_ends(stalled);
      if (stalled) begin
        return;
      end
    end
    run_long_shares();
  endtask

  // Long shares: one expert's run across place 512, with six experts on either side
  // The run's capacity limit falls at place 512 to 575, so every row before place 512 keeps a key
  // and no jump passes the rows after it. The run then goes on past place 512 by more than
  // key_capacity, so its keys there must be left out by their place with the row index whole.
  task automatic run_long_shares();
    logic [31:0] keys [$];
    int capacity_value;
    int expert;
    int run_start;
    int run_end;
    int rows;
    bit stalled;
    note($sformatf("skip ranks: %0d draws of 160 to 256 rows with one expert's run across place %0d", LONG_DRAWS,
                   WRAP_PLACE));
    for (int draw = 0; draw < LONG_DRAWS; draw++) begin
      capacity_value = draw == 0 ? 164 : int'($urandom_range(200, 120));
      run_start = WRAP_PLACE - capacity_value + (draw == 0 ? 0 : int'($urandom_range(63, 1)));
      run_end = WRAP_PLACE + capacity_value + int'($urandom_range(64, 4));
      rows = draw == 0 ? 256 : int'($urandom_range(256, (run_end + 67) / 4));
      expert = draw == 0 ? 30 : int'($urandom_range(50, 10));
      note($sformatf("skip ranks, long share %0d: %0d rows at key_capacity %0d, expert %0d at places %0d to %0d",
                     draw, rows, capacity_value, expert, run_start, run_end - 1));

      // Fill the places before the run, the run and the places after it
      keys.delete();
      for (int i = 0; i < 4 * rows; i++) begin
        if (i < run_start) begin
          keys.push_back(random_key(int'($urandom_range(expert - 1, expert - 6))));
        end else if (i < run_end) begin
          keys.push_back(random_key(expert));
        end else begin
          keys.push_back(random_key(int'($urandom_range(expert + 6, expert + 1))));
        end
      end
      keys.shuffle();
      send_batch(keys, capacity_value);
      wait_ends(stalled);
      if (stalled) begin
        return;
      end
    end
  endtask

  // Run the part that the bench selects
  initial begin
    finished = 1'b0;
    errors = 0;
    forever begin
      @(posedge clk);
      if (part == IDLE) begin
        finished = 1'b0;
      end else if (!finished) begin
        case (part)
          LATER_BATCHES: run_later_batches();
          SKIP_RANKS: run_skip_ranks();
          default: fail($sformatf("unknown part %0d", part));
        endcase
        monitor_on = 1'b0;
        finished = 1'b1;
      end
    end
  end

endmodule
