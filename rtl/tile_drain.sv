// Drain

module tile_drain #(
  parameter int DEPTH = 5
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  sorted_valid,
  input  logic [2:0]            sorted_select,
  input  logic [8:0]            sorted_rows,
  input  logic [8:0]            sorted_capacity,
  output logic [2:0]            busy,
  output logic                  read_issue,
  output logic [2:0]            read_select,
  output logic [7:0]            read_address,
  input  logic [2:0][3:0][31:0] read_rows,
  input  logic [2:0][63:0]      continued,
  input  logic                  skip_valid,
  input  logic [5:0]            skip_expert,
  input  logic                  skip_batch,
  input  logic                  ready,
  output logic                  sort_valid,
  output logic                  sort_end,
  output logic [31:0]           sort_key,
  output logic                  draining
);

  // Hold the batch being read and one sorted batch behind it
  logic       current_valid;
  logic [2:0] current_select;
  logic [8:0] current_rows;
  logic [8:0] current_capacity;
  logic       waiting_valid;
  logic [2:0] waiting_select;
  logic [8:0] waiting_rows;
  logic [8:0] waiting_capacity;
  logic [8:0] read_row;
  logic       take_next;
  logic       end_issue;

  assign take_next = end_issue | ~current_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else if (take_next) begin
      current_valid <= waiting_valid | sorted_valid;
      waiting_valid <= waiting_valid & sorted_valid;
    end else if (sorted_valid) begin
      waiting_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      current_select <= waiting_valid ? waiting_select : sorted_select;
      current_rows <= waiting_valid ? waiting_rows : sorted_rows;
      current_capacity <= waiting_valid ? waiting_capacity : sorted_capacity;
    end
    if (sorted_valid & (waiting_valid | ~take_next)) begin
      waiting_select <= sorted_select;
      waiting_rows <= sorted_rows;
      waiting_capacity <= sorted_capacity;
    end
  end

  assign busy = ({3{current_valid}} & current_select) | ({3{waiting_valid}} & waiting_select);

  // Read the rows in order while the queue has room, then send an end token.
  // The SRAM is free once the end token leaves, because every read is then issued.
  logic [2:0] occupancy;
  logic       token_issue;
  logic       pop;

  assign token_issue = current_valid & (occupancy != 3'(DEPTH));
  assign end_issue = token_issue & (read_row == current_rows);
  assign read_issue = token_issue & (read_row != current_rows);
  assign read_select = current_select;
  assign read_address = read_row[7:0];

  logic       jump;
  logic [8:0] jump_row;

  always_ff @(posedge clk) begin
    if (reset | take_next) begin
      read_row <= 9'd0;
    end else if (jump) begin
      read_row <= jump_row;
    end else if (read_issue) begin
      read_row <= read_row + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 3'd0;
    end else begin
      occupancy <= occupancy + {2'd0, token_issue} - {2'd0, pop};
    end
  end

  // Follow each token to the arrival of its row
  logic       token1_valid;
  logic       token1_end;
  logic       token1_first;
  logic [2:0] token1_select;
  logic [8:0] token1_capacity;
  logic [7:0] token1_row;
  logic       token2_valid;
  logic       token2_end;
  logic       token2_first;
  logic [2:0] token2_select;
  logic [8:0] token2_capacity;
  logic [7:0] token2_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      token1_valid <= 1'b0;
      token2_valid <= 1'b0;
    end else begin
      token1_valid <= token_issue;
      token2_valid <= token1_valid;
    end
  end

  always_ff @(posedge clk) begin
    token1_end <= end_issue;
    token1_first <= read_row == 9'd0;
    token1_select <= current_select;
    token1_capacity <= current_capacity;
    token1_row <= read_row[7:0];
    token2_end <= token1_end;
    token2_first <= token1_first;
    token2_select <= token1_select;
    token2_capacity <= token1_capacity;
    token2_row <= token1_row;
  end

  // Select the arriving row
  logic [3:0][31:0] arrival_row;

  always_comb begin
    arrival_row = '0;
    for (int memory = 0; memory < 3; memory++) begin
      arrival_row = arrival_row | (read_rows[memory] & {128{token2_select[memory]}});
    end
  end

  // Store arriving rows and end tokens in the queue
  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0]            filter_pointer;
  logic [DEPTH-1:0]            head_pointer;
  logic [DEPTH-1:0][3:0][31:0] entry_rows;
  logic [DEPTH-1:0]            entry_end;
  logic [DEPTH-1:0][7:0]       entry_row;
  logic [DEPTH-1:0][3:0]       entry_mask;
  logic                        arrival_row_valid;

  assign arrival_row_valid = token2_valid & ~token2_end;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tile_data_register #(.WIDTH(128)) u_row (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (arrival_row_valid & write_pointer[i]),
      .data_in  (arrival_row),
      .data_out (entry_rows[i])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
    end else if (token2_valid) begin
      write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (token2_valid & write_pointer[i]) begin
        entry_end[i] <= token2_end;
        entry_row[i] <= token2_row;
      end
    end
  end

  // Keep the experts of the arriving row for the filter
  logic             token3_valid;
  logic             token3_end;
  logic             token3_first;
  logic [7:0]       token3_row;
  logic [8:0]       token3_capacity;
  logic [3:0][5:0]  experts;

  always_ff @(posedge clk) begin
    if (reset) begin
      token3_valid <= 1'b0;
    end else begin
      token3_valid <= token2_valid;
    end
  end

  always_ff @(posedge clk) begin
    token3_end <= token2_end;
    token3_first <= token2_first;
    token3_row <= token2_row;
    token3_capacity <= token2_capacity;
    filter_pointer <= write_pointer;
    experts <= {arrival_row[3][31:26], arrival_row[2][31:26], arrival_row[1][31:26], arrival_row[0][31:26]};
  end

  // Rank each key within its expert, continuing the run of the row before, and leave out
  // every key whose rank reaches the capacity. A run's later keys are ranked by their place
  // in the share and not by counting, because the rows that a jump passes never arrive here.
  logic [5:0]  run_expert;
  logic [10:0] run_limit;
  logic [3:0]  same;
  logic [3:0]  chain;
  logic [3:0][1:0] local_rank;
  logic [3:0]  below_capacity;

  assign same[0] = ~token3_first & (experts[0] == run_expert);
  assign chain[0] = same[0];
  assign local_rank[0] = 2'd0;

  for (genvar i = 1; i < 4; i++) begin : g_same
    assign same[i] = experts[i] == experts[i-1];
    assign chain[i] = chain[i-1] & same[i];
    assign local_rank[i] = same[i] ? (local_rank[i-1] + 2'd1) : 2'd0;
  end

  for (genvar i = 0; i < 4; i++) begin : g_rank
    assign below_capacity[i] = chain[i] ? (11'({token3_row, 2'(i)}) < run_limit) : (9'(local_rank[i]) < token3_capacity);
  end

  // Keep the place in the share where the last run reaches the capacity
  logic       row_filtered;
  logic [9:0] run_start;

  assign row_filtered = token3_valid & ~token3_end;
  assign run_start = {token3_row, ~local_rank[3]};

  always_ff @(posedge clk) begin
    if (row_filtered) begin
      run_expert <= experts[3];
      if (!chain[3]) begin
        run_limit <= 11'(run_start) + 11'(token3_capacity);
      end
    end
  end

  // Send one kept key per cycle and drop a row with none left at once
  logic [2:0]       filtered_count;
  logic             head_ready;
  logic [3:0]       head_mask;
  logic             head_end;
  logic [3:0][31:0] head_row;
  logic [3:0]       send_mask;
  logic [3:0]       first_bit;
  logic [3:0]       rest_mask;
  logic             emit_key;
  logic             emit_end;
  logic             drop_row;

  always_comb begin
    head_mask = '0;
    head_row = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_mask = head_mask | (entry_mask[i] & {4{head_pointer[i]}});
      head_row = head_row | (entry_rows[i] & {128{head_pointer[i]}});
    end
  end

  // Leave out the keys of an expert that the spine reports full in the batch being drained.
  // The check is made at the head, against the parity of the batch leaving the pins, because
  // the filter may already be working on a later batch of the same parity.
  logic       batch_parity;
  logic       skip_now;
  logic [3:0] skip_mask;

  assign skip_now = skip_valid & (skip_batch == batch_parity);

  for (genvar i = 0; i < 4; i++) begin : g_skip
    assign skip_mask[i] = skip_now & (head_row[i][31:26] == skip_expert);
  end

  assign head_ready = filtered_count != 3'd0;
  assign head_end = |(entry_end & head_pointer);
  assign send_mask = head_mask & ~skip_mask;
  assign first_bit = send_mask & (~send_mask + 4'd1);
  assign rest_mask = send_mask & ~first_bit;
  assign emit_key = head_ready & ~head_end & (send_mask != 4'd0) & ready;
  assign emit_end = head_ready & head_end & ready;
  assign drop_row = head_ready & ~head_end & (send_mask == 4'd0);
  assign pop = emit_end | drop_row | (emit_key & (rest_mask == 4'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_parity <= 1'b0;
    end else if (emit_end) begin
      batch_parity <= ~batch_parity;
    end
  end

  // Jump over the rest of an expert's run once a whole row of it is left out.
  // The row's last key is left out, and so is every later key of its expert, by the tile's
  // own capacity or by the spine's skip, so every block that continues that expert holds no
  // key to send. A jump waits for the last row of a block, whose last key is the one that the
  // next block continues, and moves the reads only forward within the batch still being read.
  logic [7:0] head_index;
  logic       jump_request;

  always_comb begin
    head_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_index = head_index | (entry_row[i] & {8{head_pointer[i]}});
    end
  end

  // Count the end tokens read and not yet sent.
  // The head row belongs to the batch being read only while this count is zero. Each batch
  // reads at least one row, so the five tokens of the queue hold at most three end tokens.
  logic [1:0] queued_ends;

  always_ff @(posedge clk) begin
    if (reset) begin
      queued_ends <= 2'd0;
    end else begin
      queued_ends <= queued_ends + {1'b0, end_issue} - {1'b0, emit_end};
    end
  end

  assign jump_request = drop_row & (head_index[1:0] == 2'd3) & (queued_ends == 2'd0);

  // Register the request, and cancel it when the batch's end token is read
  logic       request_valid;
  logic [6:0] request_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= jump_request & ~end_issue;
    end
  end

  always_ff @(posedge clk) begin
    request_block <= {1'b0, head_index[7:2]} + 7'd1;
  end

  // Find the first block after the row that does not continue its expert
  logic [63:0] continued_rows;
  logic [63:0] open_blocks;
  logic [6:0]  target_block;
  logic [8:0]  target_row;

  always_comb begin
    continued_rows = '0;
    for (int memory = 0; memory < 3; memory++) begin
      continued_rows = continued_rows | (continued[memory] & {64{current_select[memory]}});
    end
    open_blocks = ~continued_rows & ~((64'd1 << request_block[5:0]) - 64'd1);
    target_block = 7'd64;
    for (int block = 63; block >= 0; block--) begin
      if (open_blocks[block] && !request_block[6]) begin
        target_block = 7'(block);
      end
    end
    target_row = ({target_block, 2'd0} < current_rows) ? {target_block, 2'd0} : current_rows;
  end

  // Register the target and move the reads forward
  logic target_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= request_valid & ~end_issue;
    end
  end

  always_ff @(posedge clk) begin
    jump_row <= target_row;
  end

  assign jump = target_valid & (jump_row > read_row);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (row_filtered & filter_pointer[i]) begin
        entry_mask[i] <= below_capacity;
      end else if (emit_key & head_pointer[i]) begin
        entry_mask[i] <= rest_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= DEPTH'(1);
      filtered_count <= 3'd0;
    end else begin
      if (pop) begin
        head_pointer <= {head_pointer[DEPTH-2:0], head_pointer[DEPTH-1]};
      end
      filtered_count <= filtered_count + {2'd0, token3_valid} - {2'd0, pop};
    end
  end

  // Register the stream at the pins
  logic [31:0] selected_key;

  always_comb begin
    selected_key = '0;
    for (int i = 0; i < 4; i++) begin
      selected_key = selected_key | (head_row[i] & {32{first_bit[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sort_valid <= 1'b0;
      sort_end <= 1'b0;
    end else begin
      sort_valid <= emit_key | emit_end;
      sort_end <= emit_end;
    end
  end

  tile_data_register #(.WIDTH(32)) u_key (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (emit_key),
    .data_in  (selected_key),
    .data_out (sort_key)
  );

  assign draining = current_valid | (occupancy != 3'd0);

endmodule
